lassign $argv source target
if {$source eq "" || $target eq ""} {
  puts stderr "usage: tclsh gate_areas.tcl SOURCE_LEF TARGET_LEF"
  exit 1
}

# A band abstract has no antenna values, so check_antennas could not see a long top net
# into a band input. Each input pin gets the gate area of a small cell input.
set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set inputs 0
foreach line $lines {
  if {[regexp {ANTENNAGATEAREA} $line]} {
    puts stderr "gate_areas: $source has gate areas already"
    exit 1
  }
  lappend kept $line
  if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
    lappend kept "${indent}ANTENNAGATEAREA 0.06 ;"
    incr inputs
  }
}
if {!$inputs} {
  puts stderr "gate_areas: no input pins in $source"
  exit 1
}
set channel [open $target.tmp w]
puts -nonewline $channel [join $kept "\n"]
close $channel
file rename -force $target.tmp $target
puts "gate_areas: $target with ANTENNAGATEAREA 0.06 on $inputs input pins"
