set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# ONE CORNER
read_liberty $::env(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(HANDOFF_BAND_VIEWS)/evb_band_$corner.lib
read_liberty $::env(HANDOFF_SRAM_LIB)
read_db $::env(HANDOFF_TOP_DB)
read_spef $::env(HANDOFF_TOP_SPEF)

# CONSTRAINTS
# Driving cells are left out, because write_timing_model would count the clock port's
# driver into every arc, and the inputs get the slews of those drivers instead. scan_en
# stays free as in the flow, so the scan pins keep arcs.
set ::clock_tree_built 1
set ::env(EVB_SCAN_EN_FREE) 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
source $::env(HANDOFF_SLEWS)

# Slews and loads set on the ports after the parasitics are timed wrongly until the
# SPEF is read again. Without this second read the clock-to-output tables came out about
# 40 ps above the session's own timing at ss.
read_spef $::env(HANDOFF_TOP_SPEF)

# TIMING VIEW
write_timing_model -library_name evb_top_$corner $out/evb_top_$corner.lib
puts "handoff_view: $corner written to $out/evb_top_$corner.lib"
if {![info exists ::env(HANDOFF_LEF)]} {
  exit
}

# ABSTRACT
set lef_path $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef_path

# ANTENNA FIGURES
# The abstract carries no antenna figures, so the chip's router would see no gate behind
# an input pin. Each pin gets the gate and diffusion areas of the cell pins on its net
# inside the top (port buffers and diodes), taken from the cell LEF. A net that reaches
# a band or SRAM pin directly gets nothing for that pin, since their LEFs carry no areas.
set cell_areas [dict create]
set channel [open $::env(HANDOFF_CELL_LEF)]
set master ""
set pin ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^MACRO (\S+)} $line -> master]} {
    continue
  }
  if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
    dict set cell_areas $master/$pin/$kind $area
  }
}
close $channel

set port_areas [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach kind {GATE DIFF} {
    set area 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]/$kind
      if {[dict exists $cell_areas $key]} {
        set area [expr {$area + [dict get $cell_areas $key]}]
      }
    }
    if {$area > 0} {
      dict lappend port_areas [$bterm getName] [format "    ANTENNA%sAREA %.6f ;" $kind $area]
    }
  }
}

set channel [open $lef_path]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set port ""
foreach line $lines {
  lappend output $line
  if {[regexp {^\s+PIN (\S+)} $line -> port]} {
    continue
  }
  if {[regexp {^\s+DIRECTION } $line] && [dict exists $port_areas $port]} {
    lappend output {*}[dict get $port_areas $port]
  }
}
set channel [open $lef_path w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "handoff_view: abstract with antenna figures on [dict size $port_areas] pins in $lef_path"
