read_db $::env(STAGE_ODB)

# cells, macros and pins, without the supply straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
# about 900 pixels across, whatever the level
set resolution [expr {[$die xMax] / double($dbu) / 900.0}]
save_image -area $area -resolution $resolution $::env(IMAGE)
exit
