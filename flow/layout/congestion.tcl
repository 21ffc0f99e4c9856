# Picture of the global route's congestion
# It runs in the GUI on an offscreen display. The heat map needs the router's own grid, which a
# database does not keep, so the design is routed again with the stage's layer adjustments.
source flow/layout/load.tcl
source flow/layout/tree.tcl

read_db $build/5_1_grt.odb
source flow/tech/tech.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_layer_adjustments
global_route -allow_congestion

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [dbu [$die xMax]] [dbu [$die yMax]]] -width 2000 $reports/5_1_congestion.png
exit
