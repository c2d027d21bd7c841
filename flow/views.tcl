set views $::env(VIEWS_DIR)
set top $::env(TOP)
set step $::env(VIEW_STEP)
if {$step ni {layout timing check}} { utl::error FLW 970 "no view step $step" }

if {$step eq "layout"} {
  read_db $::env(VIEW_ODB)

  # abstract
  write_abstract_lef -bloat_occupied_layers $views/$top.lef

  # netlist without fill, decap and tap cells, as the flow writes its own
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] ni {POWER GROUND}} }]
      if {1 ni $signal} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/$top.v

  # parasitics, only where the flow wrote none
  if {![file exists $views/$top.spef]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/$top.spef
  }
}

# One corner is loaded in each session. With the slow and fast corners
# loaded together, the fast view took the slow corner's minimum period.
if {$step eq "timing"} {
  set corner $::env(VIEW_CORNER)
  foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
  read_db $::env(VIEW_ODB)
  read_spef $views/$top.spef

  # The port budgets take the mean arrival of the built tree, so the
  # parasitics are read ahead of the constraints.
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  report_checks -path_delay min_max -format slack_only

  # The paths between clk and axi_clk stay inside the model, so their slack
  # is reported here: it bounds the phase of the two clocks at the ports.
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach {delay check} {max setup min hold} {
      set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
      if {$path eq ""} { utl::error FLW 977 "no $check path from $from to $to" }
      utl::info FLW 976 [format "%s crossing %s to %s, %s slack %.1f ps at %s" $corner $from $to $check \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }

  write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
}

# read-back of every view against the netlist's ports
if {$step eq "check"} {
  proc compare {view names expected} {
    if {[lsort $names] ne $expected} {
      utl::error FLW 971 "$view has [llength $names] signal pins, the netlist [llength $expected] ports, or other names"
    }
    utl::info FLW 972 "$view: [llength $names] signal pins, as the netlist"
  }

  foreach lef $::env(VIEW_PLATFORM_LEFS) { read_lef $lef }
  foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
  read_verilog $views/$top.v
  link_design $top
  set block [ord::get_db_block]
  set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
  utl::info FLW 973 "netlist: [llength [$block getInsts]] cells, [llength $ports] ports"
  read_spef $views/$top.spef

  read_lef $views/$top.lef
  set master [[ord::get_db] findMaster $top]
  set signal {}
  set supply {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supply [$mterm getName] } else { lappend signal [$mterm getName] }
  }
  compare "LEF" $signal $ports
  if {[lsort $supply] ne {VDD VSS}} { utl::error FLW 974 "LEF supply pins are {$supply}, not VDD and VSS" }
  utl::info FLW 975 [format "LEF: %.3f um by %.3f um, supply pins %s" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $supply]

  foreach corner $::env(VIEW_CORNERS) {
    read_liberty $views/${top}_$corner.lib
    set cell [get_lib_cells ${top}_$corner/$top]
    set pins [lmap port [get_lib_pins -of_objects $cell] { if {[$port is_bus]} continue; get_name $port }]
    compare "Liberty $corner" $pins $ports
  }
}
