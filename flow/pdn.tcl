add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, and M9 straps over the whole die, which are the block's
# supply pins. M9 meets each rail through a stacked via four cuts wide, so
# that signals keep most of M3 to M7 under the straps. Same-net straps stand
# 10.8 um apart, so each SRAM lies under straps of both nets.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 4 -cut_pitch 0.078

# SRAM grid
# M5 straps cross the M4 supply pins of each SRAM, and M8 straps over the
# SRAM row complete the mesh with M9. M8 stays off the logic, where it would
# stand between the rails and M9. The stacks from M5 to M8 are two cuts tall,
# so that they leave M6 free for the wires that cross the SRAMs.
define_pdn_grid -name sram -macro -cells [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}] -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.4 -offset 1.2
add_pdn_stripe -grid sram -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_rows 2 -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
