# ODB and PNG name the database and the picture; by default the placement's.
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(BUILD_DIR)/place/3_place.odb"}]
set png [expr {[info exists ::env(PNG)] ? $::env(PNG) : "$::env(BUILD_DIR)/place/placed.png"}]
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# cells and banks, without the power grid
# The viewer leaves out cells under one pixel high, so the scale is kept
# finer than a row (0.27 um) per pixel.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 0.24 $png
exit
