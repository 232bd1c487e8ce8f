set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [[$block getCoreArea] xMin]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MET4 STRAP PLACE
# The met4 pitch divides the band pitch and a strap pair is centred in each channel
# between bands, so that the short rows there are fed like every other row.
set bands {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "evb_band"} {
    dict set bands [$inst getName] $inst
  } elseif {$master eq $::env(EVB_SRAM)} {
    dict set srams [$inst getName] $inst
  }
}
set band_boxes {}
foreach inst [dict values $bands] {
  lappend band_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
}
set band_boxes [lsort -integer -index 0 $band_boxes]
set band_pitch [expr {[lindex $band_boxes 1 0] - [lindex $band_boxes 0 0]}]
set channel_centre [expr {([lindex $band_boxes 0 1] + [lindex $band_boxes 1 0]) / 2}]

set strap_pitch 0
set target [expr {round(27.14 * $dbu)}]
for {set count 14} {$count <= 30} {incr count} {
  set pitch [expr {$band_pitch / $count}]
  if {$band_pitch % ($count * 5) == 0 && ($strap_pitch == 0 || abs($pitch - $target) < abs($strap_pitch - $target))} {
    set strap_pitch $pitch
  }
}
if {$strap_pitch == 0} {
  utl::error FLW 931 "no met4 pitch from 1/14 to 1/30 of the band pitch of [expr {$band_pitch / double($dbu)}] um lies on the grid"
}
set strap_width [expr {round(1.6 * $dbu)}]
set strap_spacing [expr {round(1.7 * $dbu)}]
set strap_start [expr {$channel_centre - $strap_width - $strap_spacing / 2}]
set strap_offset [expr {($strap_start - $core_lx) % $strap_pitch}]

# MET5 STRAP PLACE
# Met5 straps come in pairs like the met4 ones, and one pair runs along the middle of the
# north strip, whose met4 stubs would otherwise reach no met5.
set core_ly [[$block getCoreArea] yMin]
set core_uy [[$block getCoreArea] yMax]
set met5_pitch [expr {round(27.2 * $dbu)}]
set north_centre [expr {([lindex $band_boxes 0 2] + round($::env(EVB_BAND_HALO) * $dbu) + $core_uy) / 2}]
set met5_offset [expr {($north_centre - $strap_width - $strap_spacing / 2 - $core_ly) % $met5_pitch}]

puts "pdn: met4 pitch [expr {$strap_pitch / double($dbu)}] um offset [expr {$strap_offset / double($dbu)}] um, met5 offset [expr {$met5_offset / double($dbu)}] um"

# CORE GRID
# Met5 runs horizontally over the whole die, bands and SRAMs included, and carries the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width [expr {$strap_width / double($dbu)}] \
  -spacing [expr {$strap_spacing / double($dbu)}] -pitch [expr {$strap_pitch / double($dbu)}] \
  -offset [expr {$strap_offset / double($dbu)}]
add_pdn_stripe -grid core -layer met5 -width [expr {$strap_width / double($dbu)}] \
  -spacing [expr {$strap_spacing / double($dbu)}] -pitch [expr {$met5_pitch / double($dbu)}] -offset [expr {$met5_offset / double($dbu)}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRIDS
# The bands bring their met4 straps as pins and the SRAMs their vccd1 and vssd1 rings
# on met4. Both are joined to the met5 straps that cross them.
define_pdn_grid -name bands -macro -cells evb_band -halo $::env(EVB_BAND_HALO) -voltage_domains CORE
add_pdn_connect -grid bands -layers {met4 met5}
define_pdn_grid -name srams -macro -cells $::env(EVB_SRAM) -halo $::env(EVB_SRAM_HALO) -voltage_domains CORE
add_pdn_connect -grid srams -layers {met4 met5}
