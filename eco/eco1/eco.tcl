source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The register whose name starts with the bus bit, as synthesis wrote it
proc register_output {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] registers start with $prefix"
  }
  set inst [[ord::get_db_block] findInst [lindex $found 0]]
  return [[$inst findITerm Q] getNet]
}

# Cells and their places, and each net's pins, before the change
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# The global router follows every edit from here on, so that the new nets get guides
global_route -start_incremental

# SIGNALS
# Occupancy bits 7 to 5 of the event buffer, the three row stages, and the write data
# bit 19 net between the record's row select and the SRAM data register.
set occupancy5 [register_output {u_buffer/occupancy\[5\]$}]
set occupancy6 [register_output {u_buffer/occupancy\[6\]$}]
set occupancy7 [register_output {u_buffer/occupancy\[7\]$}]
set header_stage [register_output {stage_history\[3\]$}]
set column_stage [register_output {stage_history\[4\]$}]
set time_stage [register_output {stage_history\[11\]$}]
set write_data [$block findNet {write_data\[19\]}]
if {$write_data eq "NULL"} {
  error "eco1: no net write_data\[19\]"
}
set write_driver [[$write_data getFirstOutput] getInst]

# SPARE GROUPS
# The nearest group whose cells of the given kinds are all unused
proc spare_group {x y kinds} {
  set best ""
  set groups [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp {^(spare_[0-9]+)_} [$inst getName] -> prefix] ? $prefix : [continue]}
  }]]
  foreach prefix $groups {
    set free 1
    foreach kind $kinds {
      set inst [[ord::get_db_block] findInst ${prefix}_$kind]
      if {$inst eq "NULL"} {
        set free 0
        break
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set free 0
        }
      }
    }
    if {!$free} {
      continue
    }
    lassign [centre [[ord::get_db_block] findInst ${prefix}_[lindex $kinds 0]]] group_x group_y
    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $prefix $distance]
    }
  }
  if {$best eq ""} {
    error "eco1: no free spare group with $kinds"
  }
  puts [format "eco1: %s is %.0f um from (%.0f, %.0f) um" [lindex $best 0] [um [lindex $best 1]] [um $x] [um $y]]
  return [lindex $best 0]
}

# An input pin leaves its tie net for a signal. A spare in use is no longer kept out of
# repair.
proc wire_input {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc wire_output {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm $pin] connect $net
  return $net
}

# NEARLY FULL FLAG
# Built beside the occupancy register over the whole 8-bit count: bit 7 and either bit 6
# or bit 5. Equivalence starts from any state, so a form that holds only up to 170 fails.
set x 0
set y 0
foreach net [list $occupancy5 $occupancy6 $occupancy7] {
  lassign [centre [[$net getFirstOutput] getInst]] register_x register_y
  incr x [expr {$register_x / 3}]
  incr y [expr {$register_y / 3}]
}
set flag_group [spare_group $x $y {or2 and2 inv4}]
set flag_or [$block findInst ${flag_group}_or2]
set flag_and [$block findInst ${flag_group}_and2]
set flag_driver [$block findInst ${flag_group}_inv4]
wire_input $flag_or A $occupancy5
wire_input $flag_or B $occupancy6
set upper_bits [wire_output $flag_or X eco1_occupancy_upper]
wire_input $flag_and A $occupancy7
wire_input $flag_and B $upper_bits
set nearly_full [wire_output $flag_and X eco1_nearly_full]
wire_input $flag_driver A $nearly_full
set nearly_full_inverted [wire_output $flag_driver Y eco1_nearly_full_inverted]

# HEADER ROW SELECT
# Bit 19 keeps the RTL's priority among the row stages: the time row over the column row
# over the header row. The flag reaches the data only while the later two are idle.
lassign [centre $write_driver] x y
set select_group [spare_group $x $y {mux2 nor2 and2 inv4}]
set later_idle_gate [$block findInst ${select_group}_nor2]
set header_gate [$block findInst ${select_group}_and2]
set data_mux [$block findInst ${select_group}_mux2]
set flag_receiver [$block findInst ${select_group}_inv4]
wire_input $later_idle_gate A $column_stage
wire_input $later_idle_gate B $time_stage
set later_idle [wire_output $later_idle_gate Y eco1_later_rows_idle]
wire_input $header_gate A $header_stage
wire_input $header_gate B $later_idle
set header_select [wire_output $header_gate X eco1_header_select]

# The mux takes over every load of the write data net
set loads [lmap iterm [$write_data getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set flagged_data [odb::dbNet_create $block eco1_write_data_19]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $flagged_data
}
# The long flag net runs inverted between the two groups' inv4 cells and ends at an input
# of 0.99 um2 of gate. Its detailed route put up to 185 um of met2 on the receiving side
# before the driver joins it, which broke the met2 side-area ratio at the mux input
# (0.126 um2) and at a buf4 (0.25 um2), and no diode may be added.
wire_input $flag_receiver A $nearly_full_inverted
set flag_local [wire_output $flag_receiver Y eco1_nearly_full_local]
wire_input $data_mux A0 $write_data
wire_input $data_mux A1 $flag_local
wire_input $data_mux S $header_select
[$data_mux findITerm X] connect $flagged_data

# The flagged data net crosses to the SRAM's pin register, whose D pin has 0.126 um2 of
# gate, and no diode may be added. An unused inv4 of the group nearest that register
# joins the net as antenna load, and its output stays open.
set data_registers [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isSequential] ? [$iterm getInst] : [continue]}}]
if {[llength $data_registers] != 1} {
  error "eco1: [llength $data_registers] registers load write_data\[19\]"
}
lassign [centre [lindex $data_registers 0]] x y
set load_group [spare_group $x $y {inv4}]
wire_input [$block findInst ${load_group}_inv4] A $flagged_data

# NO BASE CHANGE
# Every cell must keep its master and place. The spares' tie nets only lose pins.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    error "eco1: new cell $name"
  }
  if {[dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "eco1: $name changed its master or place"
  }
}
if {[dict size $before_cells] != [llength [$block getInsts]]} {
  error "eco1: cells were removed"
}

# INCREMENTAL ROUTE
# Only nets whose pins changed lose their wires. The router may still move neighbours,
# so the ECO'd top is timed again in full by sign-off.
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [dict size $reroute] nets to route again: [lsort [dict keys $reroute]]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco1_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas on the rerouted nets, by layer change only, since no diode may be added. A net
# with a finding loses its wires, so that the detailed router follows the jumpers of the
# global route. On a 185 um met2 run the repair inserted no jumper, which is why the flag
# net above ends at an inv4.
proc antenna_nets {names} {
  set found {}
  foreach name $names {
    if {[check_antennas -net $name]} {
      lappend found $name
    }
  }
  return $found
}
set rounds 0
while {[llength [set antenna [antenna_nets [dict keys $reroute]]]] && $rounds < 3} {
  puts "eco1: antenna findings on $antenna"
  foreach name $antenna {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco1_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco1_antennas.log
if {[llength $antenna]} {
  error "eco1: antenna findings remain on $antenna"
}

# The rerouted nets again, with the metal behind macro pins that check_antennas does not
# count (flow/common/pin_antennas.tcl). No diode may be added here, so a finding stops
# the ECO.
source $::env(EVB_COMMON_FLOW)/pin_antennas.tcl
set pin_nets {}
foreach net [pin_antenna_nets] {
  if {[dict exists $reroute [$net getName]]} {
    lappend pin_nets $net
  }
}
lassign [pin_antenna_findings $pin_nets] pin_over pin_worst
puts "eco1: [llength $pin_nets] rerouted nets on macro pins with metal behind them, [dict size $pin_over] over the limit"
if {[dict size $pin_over]} {
  error "eco1: antenna findings with the metal behind macro pins on [dict keys $pin_over]"
}

if {[dict size $before_cells] != [llength [$block getInsts]]} {
  error "eco1: the antenna repair added cells"
}
if {![design_is_routed -verbose]} {
  error "eco1: the top has unrouted nets"
}

# NEW NETS
# Pins and the span of each net, for the run record. Loads and slews come from sign-off.
foreach net [list $upper_bits $nearly_full $nearly_full_inverted $flag_local $later_idle $header_select $flagged_data] {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set driver [$net getFirstOutput]
  puts [format "eco1: net %s from %s/%s, %d loads, %.0f um between its cells" [$net getName] \
    [[$driver getInst] getName] [[$driver getMTerm] getName] [expr {[llength [$net getITerms]] - 1}] [um $span]]
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
