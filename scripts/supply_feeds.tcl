# Prints the [power.sources] table of the top's sign-off configurations: one feed at
# each end of every horizontal met5 strap of VDD and VSS, taken from the database.
read_db $::env(FEEDS_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]

# The feed stands 0.48 um inside the strap's end, so that it lies on the strap's metal
set inset 0.48

puts "\[power.sources\]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts stderr "supply feeds: no net $name"
    exit 1
  }

  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      set west [expr {[$wire xMin] / double($dbu)}]
      set east [expr {[$wire xMax] / double($dbu)}]
      set centre [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      if {$east - $west < 0.9 * $core_width} {
        continue
      }
      lappend straps [list $centre $west $east]
    }
  }
  if {[llength $straps] == 0} {
    puts stderr "supply feeds: no met5 strap across the core on $name"
    exit 1
  }

  puts "$name = \["
  foreach strap [lsort -real -index 0 [lsort -unique $straps]] {
    lassign $strap centre west east
    puts [format {  ["met5", %.2f, %.2f], ["met5", %.2f, %.2f],} \
      [expr {$west + $inset}] $centre [expr {$east - $inset}] $centre]
  }
  puts "\]"
}
