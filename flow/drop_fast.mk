# The 1.125 GHz speed grade of the final RTL drop takes every setting of the
# drop (and through it of the base: the die, core, pins, SRAM row, power
# grid, spares, padding, routing adjustments, corners and hooks) and changes
# only those below, which are the grade's.
include flow/drop.mk

# The level's layout is a variant of its own beside the others in the same
# work folder, and its ECO stage runs as drop_fast_eco.
export FLOW_VARIANT = drop_fast

# synthesis
# The netlist is synthesized from the drop's patched copy of the RTL at the
# grade's clocks.
export SYNTH_NETLIST_FILES = build/drop_fast/synth/cc_engine.v

# constraints
# The grade's constraints at 888.9 ps, in the flow and again after the tree.
export SDC_FILE = constraints/fast/flow.sdc
export FLOW_SDC = constraints/fast/flow.sdc

# scan
# A lockup latch takes the launching flop's clock, and the stitch places it
# at the launching flop, as in the grade, whose final latch at the capturing
# flop hung 110 um from its clock leaf with 87 ps of slew at TT in run fast-1,
# over the 60 ps limit.
# The setting places the latch of the stitch before the clock tree, the one
# that the tree is built with. The restitch after the tree
# (flow/scan_reorder.tcl) replaces it, whatever the setting, by a latch
# beside the capturing flop, the first axi_clk flop of its chain, with its
# clock on the launching flop's clk leaf net. Sign-off's clock slew check
# guards that latch's clock pin.
export SCAN_LOCKUP_AT_LAUNCH = 1

# hold
# Sign-off's own extraction reads input-port hold 2 to 5 ps below the flow's
# (the base 1.8 ps, the drop 3.4 ps, the grade 4.8 ps), so hold is repaired
# to 10 ps from the first layout, as in the grade.
export HOLD_SLACK_MARGIN = 10

# placement
# At the grade's period synthesis maps the drop's selects onto 3,825
# five-input AO32x1 cells against the drop's 2,888, and onto 1,699 padded
# OA332 cells against 2,381. Run drop-fast-1 left one M2 gcell edge over
# capacity after the tree, at (74.1, 55.3) um under the SRAM row, where 23
# AO32x1 sat among bank 0's scan flops with 17 nets crossing the edge. The
# five-input AO32 cells keep a free site on either side, as the cells of six
# or more inputs do.
export PLACE_PADDING_MORE = */AO32x*

# port buffers
# The setup repair at placement, whose moves take out buffers and rebuild
# cones of logic, left seven axi_wdata inputs (bits 1, 2, 3, 5, 6 and two
# more) without their buffers, although their paths end at the AXI slave's
# write data register with about 670 ps of slack, so that those
# ports met logic with no buffer between, which sign-off fails (run
# drop-fast-signoff-1 on the layout of run drop-fast-1; the placement of run
# drop-fast-2 lacks the same buffers). Keeping every port buffer under
# dont_touch instead, which bars their sizing as well, left 17 endpoints
# failing by up to 43.6 ps at placement and stopped the scan chain reorder
# of the clock tree stage at a scan_out buffer (run drop-fast-3). The flow puts a buffer at each such port
# again after the repair, of the cell that it puts at the ports.
export PLACE_PORT_BUFFERS_AGAIN = 1
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL
