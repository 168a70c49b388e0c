# usage: ODB=... PNG=... CSV=... QT_QPA_PLATFORM=offscreen openroad -gui -no_splash scripts/congestion_map.tcl
# The viewer's estimated routing congestion (RUDY) over the die, as a picture
# and as a table of its bins.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
gui::dump_heatmap RUDY $::env(CSV)
save_image -area $area -resolution 0.1 $::env(PNG)
exit
