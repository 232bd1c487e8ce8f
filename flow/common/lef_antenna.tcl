# ANTENNA FIGURES
# The abstract carries no antenna figures, so the router of the level above would see no
# gate behind an input pin. Each pin gets the gate and diffusion areas of the cell pins on
# its net inside the level (port buffers, drivers and diodes), taken from the cell LEF.
# A net that reaches a macro pin directly gets nothing for that pin, since the macros'
# LEFs carry no areas.
set cell_areas [dict create]
set channel [open $cell_lef]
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
puts "lef_antenna: antenna figures on [dict size $port_areas] pins of $lef_path"
