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
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/place_checks.tcl
