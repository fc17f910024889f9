# Routing congestion of one layer (PICTURE_LAYER) from a global route of the
# placed DEF. The heat map is filled only in a session with the GUI, so this
# script runs under -gui.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/global_route.tcl
global_route -allow_congestion

gui::set_heatmap Routing Layer $::env(PICTURE_LAYER)
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { [$die dx] / double($dbu) }]
save_image -area [list 0 0 $width [expr { [$die dy] / double($dbu) }]] \
  -resolution [expr { $width / 520.0 }] $::env(PICTURE_PNG)
