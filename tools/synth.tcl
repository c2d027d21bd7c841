lassign $argv netlist reports stages sdc top
set sources [lrange $argv 5 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count 8

# slow corner, LVT and SLVT
foreach vt {L SL} {
  foreach group {SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/$::env(SRAM_MASTER).lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/$::env(SRAM_MASTER).lef

# cells barred
# Every flip-flop must have a scan twin for the swap after the floorplan, so
# the Q-output, set-reset and latch cells go. Scan flops and clock gates come
# only from the swap and from the RTL. The thin cells go as in the layout flow.
set_dont_use [list {*}$::env(DONT_USE_CELLS) DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
foreach setting $::env(SYNTH_PARAMETERS) { lappend options -parameter $setting }
read_rtl -top $top {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# clock gates as instantiated
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# SLVT at most 28% of cells
set cells [get_cells *]
set slvt [llength [lsearch -all -regexp [lmap cell $cells { get_property $cell ref_name }] {_SL$}]]
set share [expr {100.0 * $slvt / [llength $cells]}]
set report [open $reports/synth_vt.txt w]
puts $report [format "SLVT %d of %d cells, %.1f%%" $slvt [llength $cells] $share]
close $report
if {$share > 28.0} { error [format "SLVT cells are %.1f%% of all, over 28%%" $share] }

write_netlist -flat $netlist
