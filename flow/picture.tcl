set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}]
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $sram_master.lef] {
  read_lef $::env(PLATFORM_DIR)/lef/$lef
}
read_def $::env(PICTURE_DEF)

# supply wires hide the cells, so they are left out
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
