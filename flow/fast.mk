# The 1.125 GHz speed grade of the base revision takes every setting of the
# base (the die, core, pins, SRAM row, power grid, spares, padding, routing
# adjustments, corners and hooks) and changes only those below.
include flow/config.mk

# The grade's layout is a variant of its own beside the base's in the same
# work folder, and its ECO stage runs as fast_eco.
export FLOW_VARIANT = fast

# synthesis
# The grade's netlist is synthesized from the base's RTL at the grade's clocks.
export SYNTH_NETLIST_FILES = build/fast/synth/cc_engine.v

# constraints
# The base's constraints at 888.9 ps, in the flow and again after the tree.
export SDC_FILE = constraints/fast/flow.sdc
export FLOW_SDC = constraints/fast/flow.sdc

# scan
# A lockup latch takes the launching flop's clock. The grade's stitch crosses
# from bank 5 to the middle of the block in chain 15, and in run fast-1 its
# final latch, at the capturing flop, hung 110 um from its clock leaf with
# 87 ps of slew at TT, over the 60 ps limit. The grade's stitch places each
# latch at the launching flop.
# The setting places the latch of the stitch before the clock tree, the one
# that the tree is built with. The restitch after the tree
# (flow/scan_reorder.tcl) replaces it, whatever the setting, by a latch
# beside the capturing flop, the first axi_clk flop of its chain, with its
# clock on the launching flop's clk leaf net. Sign-off's clock slew check
# guards that latch's clock pin.
export SCAN_LOCKUP_AT_LAUNCH = 1

# hold
# Sign-off's own extraction read the grade's worst hold 4.8 ps below the
# flow's (+0.3 ps at FF on scan_in[13] into its first flop, against +5.1 ps
# after the ECO, run fast-signoff-2), as it had read the base's and the
# drop's 1.8 and 3.4 ps below. The grade repairs hold to 10 ps.
export HOLD_SLACK_MARGIN = 10
