foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef] {
  read_lef $::env(PLATFORM_DIR)/lef/$lef
}
read_def $::env(PICTURE_DEF)

# the trial's global route, with its layers and capacity margins
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -allow_congestion -critical_nets_percentage 0 -congestion_iterations 50

# usage of each gcell over all layers, as the router's congestion map has it
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $::env(PICTURE_CSV)
