set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}]
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $sram_master.lef] {
  read_lef $::env(PLATFORM_DIR)/lef/$lef
}
read_def $::env(MAP_DEF)

# the trial's global route, with the flow's layers and capacity margins
source flow/fastroute.tcl
global_route -allow_congestion -critical_nets_percentage 0 -congestion_iterations 50

# usage of each gcell over all layers, as the router's congestion map has it
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $::env(MAP_CSV)
