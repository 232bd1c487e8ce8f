# HIT PORT BUFFERS
# The placer spread the hit port buffers: 771 of 1,856 stood more than 20 um from their
# port across, and 256 sat down the channels between bands, so their nets ran through the
# band outlines, where nothing can be routed. Each buffer now stands in the north strip
# straight below its port, in the four rows above the band halo taken in turn, so both of
# its nets run straight down on one track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_uy [[$block getCoreArea] yMax]

set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "evb_band"} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
set strip_ly [expr {$band_top + round($::env(EVB_BAND_HALO) * $dbu)}]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_ly && [$box yMax] <= $core_uy} {
    lappend strip_rows [list [$box yMin] [$row getOrient]]
  }
}
set strip_rows [lsort -unique -integer -index 0 $strip_rows]
if {![llength $strip_rows]} {
  utl::error FLW 951 "no rows in the north strip above the bands"
}

set ports {}
foreach bterm [$block getBTerms] {
  if {![string match hit_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}

set site [expr {round(0.46 * $dbu)}]
set moved 0
set index 0
foreach entry [lsort -integer -index 0 $ports] {
  lassign $entry port_x bterm
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  lassign [lindex $strip_rows [expr {$index % [llength $strip_rows]}]] row_y orient
  set x [expr {(($port_x - [[$buffer getMaster] getWidth] / 2) / $site) * $site}]
  $buffer setOrient $orient
  $buffer setLocation $x $row_y
  incr moved
  incr index
}
detailed_placement
check_placement -verbose
puts "hit_buffers: $moved hit port buffers below their ports in [llength $strip_rows] rows"
