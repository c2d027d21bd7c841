# The final RTL drop takes every setting of the base revision (the die, core,
# pins, SRAM row, power grid, corners and hooks) and changes only those below.
include flow/config.mk

# The drop's layout is a variant of its own beside the base's in the same
# work folder, and its ECO stage runs as drop_eco.
export FLOW_VARIANT = drop

# synthesis
# The drop's netlist is synthesized from the patched copy of the RTL.
export SYNTH_NETLIST_FILES = build/drop/synth/cc_engine.v

# placement
# The drop adds about 8% logic in the base's outline, for about 54% after
# routing against the base's 50%, and the density follows as the base's 0.50
# does. Where the cells need more, global placement takes its smallest uniform
# density instead (GPL-0302), as it did for the base in this outline.
export PLACE_DENSITY = 0.54
