lassign $argv source_dir output_dir
if {$source_dir eq "" || $output_dir eq ""} {
  puts stderr "usage: tclsh write_views.tcl SOURCE_DIR OUTPUT_DIR"
  exit 1
}

set macro sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $output_dir

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# LIBERTY WITHOUT THE PORT 0 SLEW LIMIT
# The 0.04 ns limit on addr0 and wmask0 stops repair_design at the slow corner.
# The pins keep the library default of 0.5 ns here and get their own drivers.
set lib_name ${macro}_TT_1p8V_25C.lib
set lines [split [read_file $source_dir/lib/$lib_name] "\n"]
set kept {}
set bus ""
set removed {}
foreach line $lines {
  if {[regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> name]} {
    set bus $name
  } elseif {[regexp {^\s*pin\s*\(} $line]} {
    set bus ""
  }
  if {$bus in {addr0 wmask0} && [regexp {^\s*max_transition\s*:} $line]} {
    lappend removed $bus
    continue
  }
  lappend kept $line
}
if {[lsort $removed] ne {addr0 wmask0}} {
  puts stderr "write_views: expected one max_transition in bus addr0 and in bus wmask0 of $lib_name, found: $removed"
  exit 1
}
write_file $output_dir/$lib_name [join $kept "\n"]
puts "write_views: $output_dir/$lib_name without max_transition on [join $removed {, }]"

# LEF WITH GATE AREAS ON INPUTS
# The kit's LEF has no antenna values, so check_antennas cannot see long nets into the pins.
set lines [split [read_file $source_dir/lef/$macro.lef] "\n"]
set kept {}
set inputs 0
set existing 0
foreach line $lines {
  if {[regexp {ANTENNAGATEAREA} $line]} {
    incr existing
  }
  lappend kept $line
  if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
    lappend kept "${indent}ANTENNAGATEAREA 0.06 ;"
    incr inputs
  }
}
if {$existing > 0 || $inputs == 0} {
  puts stderr "write_views: $macro.lef has $inputs input pins and $existing gate areas already"
  exit 1
}
write_file $output_dir/$macro.lef [join $kept "\n"]
puts "write_views: $output_dir/$macro.lef with ANTENNAGATEAREA 0.06 on $inputs input pins"
