read_db $::env(FLOW_DIR)/route.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set outline [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
set pictures $::env(FLOW_DIR)/pictures
file mkdir $pictures

# GLOBAL ROUTE
# The route stage's settings, so that the map shows the demand that the detailed router was given.
set_global_routing_layer_adjustment M2-M7 0.25
global_route

# CONGESTION
gui::pause 1000
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::pause 500
save_image -area $outline -width 1200 $pictures/route_congestion.png
