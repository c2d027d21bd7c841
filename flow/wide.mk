# The wide derivative takes every setting of the base revision (outline,
# pins, power grid, corners, hooks and repairs) and changes only those below:
# its SRAM master, the arrangement of its six SRAMs, the place of their clock
# buffers, the placement of its spare groups and its hold margin.
include flow/config.mk

# The derivative's layout is a variant of its own beside the base's in the
# same work folder, and its ECO stage runs as wide_eco. A trial of the
# arrangement that this file does not name runs in a variant named after it,
# wide_back_to_back while this file names the comb (WIDE_SUFFIX, which the
# project's Makefile sets).
export FLOW_VARIANT = wide$(WIDE_SUFFIX)

# synthesis
export SYNTH_NETLIST_FILES = build/wide/synth/cc_engine.v

# SRAMs
# One fakeram_256x128 a bank, 16.72 x 84 um with every pin on one edge.
export SRAM_MASTER = fakeram_256x128
export SRAMS_PER_BANK = 1
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SRAM arrangement
# The comb (comb) or pairs back to back (back_to_back), along the north
# edge with each bank's column of rows beside its pin edge.
export SRAM_ARRANGEMENT ?= comb

# bank regions
# Each bank's registers are held in a strip of its own column along the
# access strip: 540 cells of about 200 um2 over the macro's 84 um at the
# placer's 63% give 3.8 um.
export SRAM_BANK_REGION = 4.5

# access strip
# Rows stop 2 um from the macros' sides, so that no cell stands in the first
# 2 um of a column along the pins.
export TAP_HALO_X = 2.0

# SRAM clocks
# The clock pin lies 83.6 um above the macro's bottom, so each SRAM's clock
# buffer stands in the bank's column level with the pin.
export SRAM_CLOCK_BUFFER = beside

# clock tree
# The derivative's tree is longer than the base's, so the root's output
# leads its SRAMs by about 170 ps at SS. Aimed at the base's 100 ps, the SRAM
# tap search hung four of the six on branches, where their earliest input
# registers led them by only 30 to 49 ps at FF (run wide-cts-1). Every SRAM is
# clocked from the root's output, as in the seven-bank derivative.
export SRAM_CLOCK_LEAD_SLOW = 150

# hold
# Sign-off's extraction reads input-port hold 2 to 5 ps below the flow's, so
# the derivative repairs hold to 10 ps from its first layout, as the speed
# grade does.
export HOLD_SLACK_MARGIN = 10

# spares
# The base's ten columns by two bands over the 23.8 um band under the SRAMs,
# and a grid of groups at about 18 um in each bank's column beside them:
# five down an 18.5 um column leave no row point more than 12.5 um from a
# group, within the 13 um asked over the register block, which reaches into
# the columns' lower parts.
export SPARE_AROUND_MACROS = 1
export SPARE_COLUMNS = 10
export SPARE_BANDS = 2
export SPARE_COLUMN_PITCH = 18
