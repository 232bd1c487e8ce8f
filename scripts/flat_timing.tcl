set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set results [open $out/results.txt w]
set failures 0

proc item {ok name detail} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $::mode $::corner $name: $detail"
  puts $line
  puts $::results $line
  flush $::results
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  set verdict [expr {$::failures ? "FAIL" : "PASS"}]
  puts $::results "VERDICT $verdict"
  close $::results
  puts "flat_timing $::mode $::corner: $verdict"
  exit [expr {$::failures ? 1 : 0}]
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# LIBRARIES AND NETLISTS
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
# The SRAM has a typical view only. The top SDC derates it by 10% at every corner.
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

sta::redirect_string_begin
set read_error [catch {
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_BAND_NETLIST)
  link_design evb_top
} linked]
set link_log [sta::redirect_string_end]
if {$read_error} {
  item 0 link "netlists not read: $linked"
  finish
}

# Physical-only cells have no Liberty view and stay black boxes. Anything else that
# is missing, or a port whose width differs between the levels, means the two
# netlists do not belong together.
set link_problems {}
foreach line [split $link_log "\n"] {
  if {![regexp {^(Warning|Error)} $line]} {
    continue
  }
  if {[regexp {module sky130_fd_sc_hd__(tap|fill|decap|diode|tapvpwrvgnd)[a-z0-9_]* not found} $line]} {
    continue
  }
  lappend link_problems $line
}
item [expr {$linked && ![llength $link_problems]}] link \
  "[expr {$linked ? "evb_top linked" : "link failed"}], [llength $link_problems] warnings[expr {[llength $link_problems] ? ": [lindex $link_problems 0]" : ""}]"
if {!$linked} {
  finish
}

set band_cells {}
set all_band_cells {}
foreach k {0 1 2 3} {
  set cells [get_cells -quiet u_band$k/*]
  dict set band_cells $k $cells
  lappend all_band_cells {*}$cells
}
set top_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    lappend top_cells $cell
  }
}
set sizes [lmap k {0 1 2 3} {llength [dict get $band_cells $k]}]
set linked_bands [expr {[lsort -unique $sizes] ne "" && [llength [lsort -unique $sizes]] == 1 && [lindex $sizes 0] > 1000}]
item $linked_bands bands "leaf cells in u_band0 to u_band3: [join $sizes {, }], [llength $top_cells] in the top"
if {!$linked_bands} {
  finish
}

# PARASITICS
sta::redirect_string_begin
set spef_error [catch {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach k {0 1 2 3} {
    read_spef -path u_band$k $::env(FLAT_BAND_SPEF)
  }
} message]
set spef_log [sta::redirect_string_end]
if {$spef_error} {
  item 0 spef "parasitics not read: $message"
  finish
}
set spef_problems [lsearch -all -inline -regexp [split $spef_log "\n"] {^(Warning|Error)}]
item [expr {![llength $spef_problems]}] spef \
  "top SPEF and four band SPEFs read, [llength $spef_problems] warnings[expr {[llength $spef_problems] ? ": [lindex $spef_problems 0]" : ""}]"

# Only drivers that have loads must be annotated: tie cells and unused SRAM outputs
# that drive nothing are not extracted.
proc has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counted 0
set loaded {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) } $line -> count]} {
    incr counted
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[has_loads $name]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
item [expr {$counted == 2 && ![llength $loaded]}] annotation \
  "[llength $loaded] loaded nets without parasitics, $unloaded drivers without loads left out[expr {[llength $loaded] ? ": [lrange $loaded 0 4]" : ""}][expr {$counted == 2 ? "" : ", annotation report not read"}]"

# CONSTRAINTS
# The SDC picks its port reference register from the built tree.
set ::clock_tree_built 1
if {[catch {source $::env(FLAT_SDC)} message]} {
  item 0 sdc "$::env(FLAT_SDC): $message"
  finish
}
set_propagated_clock [all_clocks]
item 1 sdc "$::env(FLAT_SDC) read, clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"

# PATH GROUPS
# Each group is a set of find_timing_paths arguments. Top ports count as their own
# groups, so the top groups hold register and macro paths only.
proc band_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $pattern]
  }
  return $pins
}

set groups {}
foreach k {0 1 2 3} {
  dict set groups "inside u_band$k" [list -from [dict get $band_cells $k] -to [dict get $band_cells $k]]
}
dict set groups "between bands, chain" \
  [list -from $all_band_cells -through [band_pins {u_band1/result_in[*] u_band2/result_in[*] u_band3/result_in[*]}] -to $all_band_cells]
dict set groups "between bands, presence" \
  [list -from $all_band_cells -through [band_pins {u_band*/presence_west_in[*] u_band*/presence_east_in[*]}] -to $all_band_cells]
dict set groups "between bands, adjacency" \
  [list -from $all_band_cells -through [band_pins {u_band*/adjacent_west_in[*] u_band*/adjacent_east_in[*]}] -to $all_band_cells]
dict set groups "between bands, ring" \
  [list -from $all_band_cells -through [band_pins {u_band1/ring_si u_band2/ring_si u_band3/ring_si}] -to $all_band_cells]
dict set groups "bands to top" [list -from $all_band_cells -to $top_cells]
dict set groups "top to bands" [list -from $top_cells -to $all_band_cells]
dict set groups "inside top" [list -from $top_cells -to $top_cells]
dict set groups "inputs" [list -from [all_inputs -no_clocks]]
dict set groups "outputs" [list -to [all_outputs]]

# Groups that must hold paths in every mode
set required {"inside u_band0" "inside u_band1" "inside u_band2" "inside u_band3" "between bands, chain" \
  "bands to top" "top to bands" "inside top" "inputs" "outputs"}

set report_fields {slew cap fanout input_pins}
set file_index 0
dict for {group arguments} $groups {
  incr file_index
  set file_name [format "%02d_%s.rpt" $file_index [string map {" " _ "," ""} $group]]
  set text {}
  set missing {}
  sta::redirect_file_begin $out/$file_name
  foreach check {setup hold} side {max min} {
    set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend text "$check none"
      lappend missing $check
      puts "No $check paths in $group."
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    set slack [ns [$worst slack]]
    lappend text "$check $slack ns"
    set slacks($group,$check) $slack
    report_checks {*}$arguments -path_delay $side -group_path_count 1 -format full_clock_expanded -fields $report_fields -digits 3
  }
  sta::redirect_file_end
  set ok 1
  foreach check {setup hold} {
    if {[info exists slacks($group,$check)] && $slacks($group,$check) < 0} {
      set ok 0
    }
  }
  if {[llength $missing] && $group in $required} {
    set ok 0
  }
  item $ok $group "[join $text {, }] ($file_name)"
}

# OVERALL
sta::redirect_file_begin $out/00_overall.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields $report_fields -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields $report_fields -digits 3
sta::redirect_file_end

sta::redirect_string_begin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
set overall [sta::redirect_string_end]
if {![regexp {worst slack max (\S+)} $overall -> wns] || ![regexp {worst slack min (\S+)} $overall -> whs] \
    || ![regexp {tns max (\S+)} $overall -> tns] || ![regexp {tns min (\S+)} $overall -> hold_tns]} {
  item 0 overall "worst slack and TNS not read: $overall"
  finish
}
set ok [expr {[string is double -strict $wns] && [string is double -strict $whs] && $wns >= 0 && $whs >= 0}]
item $ok overall "WNS $wns ns, TNS $tns ns, hold $whs ns, hold TNS $hold_tns ns"
finish
