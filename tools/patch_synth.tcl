lassign $argv netlist top source
set masters [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# slow corner, LVT: the threshold of the spare cells
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}

# The patch may use the masters of the spare cells alone. Its flip-flops are
# the plain twin of the spare scan flop.
set allowed [lmap master $masters { string cat $master _ASAP7_75t_L }]
set barred {}
foreach cell [get_lib_cells */*] {
  set name [get_property $cell name]
  if {$name ni $allowed} { lappend barred $name }
}
set_dont_use $barred

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top $source
create_clock -name clk -period 941.176 [get_ports clk]
synthesize
report_cell_usage -flat
write_netlist -flat $netlist
