export DESIGN_NAME = cc_engine
export DESIGN_NICKNAME = cc_engine
export FLOW_VARIANT = base
export PLATFORM = asap7
export WORK_HOME = build/flow
export NUM_CORES = 8

# libraries
# Timing is closed at the slow corner. The flip-flops and clock buffers come
# from the first threshold named.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export LAYER_PARASITICS_FILE = flow/rc.tcl

# synthesis
# Flops without a scan twin are barred here and in every repair. The platform
# sets its own list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*
export SYNTH_NETLIST_FILES = build/synth/cc_engine.v
export SDC_FILE = constraints/flow.sdc

# floorplan
# A 2:1 outline of 228 um by 114 um, for 50% after routing: the first routed
# layout held 8,098 um2 of cells. The rows end on the grid of rows and M4
# tracks 0.12 um above the SRAM row, which (213.6 um) fits with 5 um to spare
# at each end.
export DIE_AREA = 0 0 228 114
export CORE_AREA = 2.16 2.16 225.828 111.24
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/taps.tcl
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/global_place_finish.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = flow/padding.tcl
export POST_DETAIL_PLACE_TCL = flow/place_checks.tcl

# corners
# From the clock tree on, and in the ECO on the routed design, every repair
# times the slow and the fast corner together, and the SRAM has its typical
# view in both. Synthesis, floorplan and placement time the slow corner alone.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
ifneq ($(filter do-4% do-5% do-6% do-cts do-grt do-route do-finish run,$(MAKECMDGOALS)),)
export CORNERS = slow fast
endif

# clock tree
# The SRAM clock pins leave the tree builder's view and are hung on the
# register tree afterwards. The timing repair after the tree runs in the
# hook, once the port budgets are taken again from the built tree.
export FLOW_SDC = constraints/flow.sdc
export PRE_CTS_TCL = flow/cts_prepare.tcl
export CTS_ARGS = -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_finish.tcl
export SRAM_CLOCK_LEAD_SLOW = 100
export SRAM_CLOCK_LEAD_FAST = 50
export HOLD_SLACK_MARGIN = 5
# Paths between clk and axi_clk carry the ports' phase allowance in the
# constraints, and their hold is met at the launching registers with delay
# cells before the general repair runs.
export CROSSING_HOLD_MARGIN = 10
export CROSSING_DELAY_CELL = HB1xp67_ASAP7_75t_L

# global route
# The stock repair on global-route wires is skipped and the hook repairs in
# its place, because the stock hold repair pads many endpoints that meet the
# margin.
export FASTROUTE_TCL = flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/padding.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/groute_repair.tcl

# detailed route and finish
export POST_FINAL_REPORT_TCL = flow/final_checks.tcl
