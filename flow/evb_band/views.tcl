set corner $::env(EVB_VIEW_CORNER)
set results $::env(EVB_VIEW_RESULTS)

# ONE CORNER
read_liberty $::env(EVB_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
read_db $results/6_final.odb
read_spef $results/6_final.spef

# CONSTRAINTS
# Driving cells are left out, because write_timing_model would count the clock port's
# driver into every arc. scan_en stays free as in the flow, so the scan pins keep arcs.
set ::clock_tree_built 1
set ::env(EVB_SCAN_EN_FREE) 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(EVB_VIEW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name evb_band_$corner $::env(EVB_VIEW_OUT)/evb_band_$corner.lib
if {$corner eq "ss_100C_1v60"} {
  set lef_path $::env(EVB_VIEW_OUT)/evb_band.lef
  write_abstract_lef -bloat_occupied_layers $lef_path

  # ANTENNA FIGURES
  # The abstract carries no antenna figures, so the top's router would see no gate behind
  # an input pin. Each pin gets the gate and diffusion areas of the cell pins on its net
  # inside the band (port buffers, drivers and diodes), taken from the cell LEF.
  set cell_areas [dict create]
  set channel [open $::env(EVB_CELL_LEF)]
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
  puts "views: antenna figures on [dict size $port_areas] pins"
}
puts "views: $corner written to $::env(EVB_VIEW_OUT)"
