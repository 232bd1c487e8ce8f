set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc set_halo {inst halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# BANDS
# The four bands stand in a row from the west core edge, below the north strip that
# holds the hit port buffers. The south channel takes the rest of the core height.
set bands [macro_instances evb_band]
if {[llength $bands] != 4} {
  utl::error FLW 901 "expected 4 evb_band instances, found [llength $bands]"
}
set band_master [[lindex $bands 0] getMaster]
set band_width [expr {[$band_master getWidth] / double($dbu)}]
set band_height [expr {[$band_master getHeight] / double($dbu)}]
set band_grid $::env(EVB_BAND_GRID)
set band_pitch [expr {$band_width + $::env(EVB_BAND_CHANNEL)}]
set band_y [expr {$core_uy - $::env(EVB_NORTH_STRIP) - $band_height}]
if {$band_y - $core_ly < 40.0} {
  utl::error FLW 904 "a band of $band_height um leaves a south channel of [expr {$band_y - $core_ly}] um"
}

set index 0
foreach band $bands {
  set x [snap_down [expr {$core_lx + $index * $band_pitch}] $band_grid]
  place_macro -macro_name [$band getName] -location [list $x $band_y] -orientation R0 -exact
  set_halo $band $::env(EVB_BAND_HALO)
  incr index
}
set band3_ux [expr {$x + $band_width}]
puts [format "macro_place: bands %.2f x %.2f um, pitch %.2f um, south channel %.2f um" \
  $band_width $band_height $band_pitch [expr {$band_y - $core_ly}]]

# SRAM ARRAY
# Two columns flush with the east core edge, the upper row EVB_SRAM_NORTH_GAP below the
# north core edge. The upper pair is in R0 and the lower pair in MX, so that the port 0
# data, mask and low address pins face the strip between the rows.
set srams [macro_instances $::env(EVB_SRAM)]
if {[llength $srams] != 4} {
  utl::error FLW 902 "expected 4 $::env(EVB_SRAM) instances, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

set east_x [expr {$core_ux - $sram_width}]
set west_x [expr {$east_x - $::env(EVB_SRAM_COLUMN_CHANNEL) - $sram_width}]
set upper_y [expr {$core_uy - $::env(EVB_SRAM_NORTH_GAP) - $sram_height}]
set lower_y [expr {$upper_y - $::env(EVB_SRAM_STRIP) - $sram_height}]
if {$lower_y < $core_ly} {
  utl::error FLW 905 "the SRAM rows with a strip of $::env(EVB_SRAM_STRIP) um do not fit in the core"
}
set top_region_lx [expr {$band3_ux + $::env(EVB_TOP_GAP)}]
if {$west_x < $top_region_lx} {
  utl::error FLW 903 "SRAM array at $west_x um overlaps the top region from $top_region_lx um"
}

set places [list \
  [list $west_x $upper_y $::env(EVB_SRAM_UPPER_ORIENT)] \
  [list $east_x $upper_y $::env(EVB_SRAM_UPPER_ORIENT)] \
  [list $west_x $lower_y $::env(EVB_SRAM_LOWER_ORIENT)] \
  [list $east_x $lower_y $::env(EVB_SRAM_LOWER_ORIENT)]]
foreach sram $srams place $places {
  lassign $place x y orient
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient -exact
  set_halo $sram $::env(EVB_SRAM_HALO)
}
puts [format "macro_place: SRAM columns at %.2f and %.2f um, strip %.2f um, logic region %.2f um wide" \
  $west_x $east_x [expr {$upper_y - $lower_y - $sram_height}] [expr {$west_x - $top_region_lx}]]

# CHANNEL BLOCKAGES
# The channel between the SRAM columns carries the west edge pins of the east
# column. A soft blockage keeps the global placer out of it and out of its mouths.
set dbu_x1 [expr {round(($west_x + $sram_width) * $dbu)}]
set dbu_x2 [expr {round($east_x * $dbu)}]
set blockage [odb::dbBlockage_create $block $dbu_x1 [$core yMin] $dbu_x2 [$core yMax]]
$blockage setSoft
