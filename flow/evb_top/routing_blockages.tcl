# MET5 OVER THE BANDS
# Met5 above a band carries the core grid only. A signal obstruction over each band
# keeps both routers off it.
set block [ord::get_db_block]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "evb_band"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $met5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
