# The seven-bank derivative takes every setting of the base revision (the
# pins' names, order and layers, the pin channels, power grid, corners, hooks
# and repairs) and changes only those below: its outline, the arrangement of
# its fourteen SRAMs, the placement of its spare groups, its lockup latches
# and its hold margin.
include flow/config.mk

# The derivative's layout is a variant of its own beside the base's in the
# same work folder, and its ECO stage runs as 7bank_eco. A trial of the other
# SRAM arrangement runs as 7bank_west or 7bank_east (BANK7_SUFFIX, which the
# project's Makefile sets).
export FLOW_VARIANT = 7bank$(BANK7_SUFFIX)

# synthesis
# The derivative's netlist is synthesized from the patched copy of the RTL.
export SYNTH_NETLIST_FILES = build/7bank/synth/cc_engine.v

# floorplan
# A 2:1 outline for 50% utilization with fourteen SRAMs (9,831.4 um2). The
# first routed layout (run 7bank-1, 239.76 x 119.88 um, the plan's estimate)
# held 8,456.7 um2 of cells at 48.7%, so 50% needs 16,913 um2 of free core,
# 26,745 um2 in all. The core's top lies on the base's grid, 0.12 um above
# the SRAM row, whose bottom sits on a cell row and on the M4 tracks, 2.16 um
# steps from the core bottom. A core 113.4 um tall is then 235.872 um wide
# (4,368 sites); one step taller would need a die too tall for its 2:1
# width. The die is 2.16 um outside the core at the south, west and east, and
# 4.536 um at the north, 28,846 um2 in all.
export DIE_AREA = 0 0 240.192 120.096
export CORE_AREA = 2.16 2.16 238.032 115.56

# SRAM arrangement
# Banks 0 to 5 in the base's row along the north edge and bank 6's pair
# upright below one end of it: the row flush with the core's west edge and
# bank 6 on the east edge (east), or the mirror image, the row flush east
# with bank 5 at its west end and bank 6 on the west edge (west). Between the
# row and bank 6's pair lies a band at least BANK6_BAND um high, into which
# bank 5's channel opens, and bank 6's pair is flipped north-south so that
# its channel opens into the same band. Both were placed and routed side by
# side; the mirror image is built, because its global route after the clock
# tree had no gcell edge over capacity where the other had six (runs 7bank-2
# and 7bank-west-2).
export SRAM_ARRANGEMENT ?= west
export BANK6_BAND = 10.8

# spares
# Group centres on a grid over the rows below the SRAM row, two more beside
# it in the corner that the row leaves free, and a centre that falls inside
# an SRAM's keep-out moved to the nearest rows outside it. Over the
# derivative's wider rows the base's ten columns left the south-east corner
# 17.6 um from a group in the placed trial of the mirror image, against 17 um,
# so the grid has eleven, 21.4 by 23.0 um. Placed, the groups lie at most
# 16.45 um from any row point (run 7bank-trial-2).
export SPARE_AROUND_MACROS = 1
export SPARE_COLUMNS = 11
export SPARE_BANDS = 3

# scan
# A lockup latch takes the launching flop's clock, and the derivative's wider
# die lengthens the chains' crossings between domains, so the stitch places
# each latch at its launching flop, as in the speed grade.
# The setting places the latch of the stitch before the clock tree, the one
# that the tree is built with. The restitch after the tree
# (flow/scan_reorder.tcl) replaces it, whatever the setting, by a latch
# beside the capturing flop, the first axi_clk flop of its chain, with its
# clock on the launching flop's clk leaf net. Sign-off's clock slew check
# guards that latch's clock pin.
export SCAN_LOCKUP_AT_LAUNCH = 1

# clock tree
# The derivative's tree is longer than the base's, so the root's output
# leads its SRAMs by 124 to 150 ps at SS. Aimed at the base's 100 ps, the
# SRAM tap search hung four of them on one of the root's two branches, whose
# registers then arrived up to 29 ps after the other half's at FF and took
# about 330 more hold buffers (runs hold-classes-7bank-1 and e2-trial-1).
# Every SRAM is clocked from the root's output.
export SRAM_CLOCK_LEAD_SLOW = 150

# hold
# Sign-off's extraction reads input-port hold 2 to 5 ps below the flow's, so
# the derivative repairs hold to 10 ps from its first layout, as the speed
# grade does.
export HOLD_SLACK_MARGIN = 10
