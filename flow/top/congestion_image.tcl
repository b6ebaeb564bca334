# Picture of global routing congestion: the database's global route is run
# again with the flow's layer adjustments, and the congestion heat map saved

read_db $::env(CONGESTION_ODB)
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(TOP_FLOW)/pre_global_route.tcl
global_route -allow_congestion

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $area -width 1600 $::env(CONGESTION_IMAGE)

# The heat map's values too, for the congestion figures by window
if {[info exists ::env(CONGESTION_CSV)]} {
  gui::dump_heatmap Routing $::env(CONGESTION_CSV)
}
