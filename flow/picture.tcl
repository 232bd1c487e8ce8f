read_db $::env(PICTURE_ODB)

gui::set_display_controls "Nets/*" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# About 1,200 pixels across, whatever the level
set resolution [expr {$width / 1200.0}]
save_image -area [list 0 0 $width $height] -resolution $resolution $::env(PICTURE_PNG)
