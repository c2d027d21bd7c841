# The seven-bank derivative takes every setting of the base revision (the
# pins' names, order and layers, the pin channels, power grid, corners, hooks
# and repairs) and changes only those below: its outline, the arrangement of
# its fourteen SRAMs, the placement of its spare groups and its hold margin.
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
# A 2:1 outline for 50% utilization with fourteen SRAMs (9,831 um2). The
# core's top lies on the base's grid: 0.12 um above the SRAM row, whose
# bottom sits on a cell row and on the M4 tracks, 2.16 um steps from the core
# bottom. The die is 2.16 um outside the core on every side.
export DIE_AREA = 0 0 239.76 119.88
export CORE_AREA = 2.16 2.16 237.6 117.72

# SRAM arrangement
# Banks 0 to 5 in the base's row along the north edge, flush with the core's
# west edge, and bank 6's pair upright on the east edge (east), or the mirror
# image of both (west). Between the row and bank 6's pair lies a band at
# least BANK6_BAND um high, into which bank 5's channel opens, and bank 6's
# pair is flipped north-south so that its channel opens into the same band.
export SRAM_ARRANGEMENT ?= east
export BANK6_BAND = 10.8

# spares
# The base's ten by three group centres over the rows; a centre that falls
# inside an SRAM's keep-out moves to the nearest row outside it.
export SPARE_AROUND_MACROS = 1

# hold
# Sign-off's extraction reads input-port hold 2 to 5 ps below the flow's, so
# the derivative repairs hold to 10 ps from its first layout, as the speed
# grade does.
export HOLD_SLACK_MARGIN = 10
