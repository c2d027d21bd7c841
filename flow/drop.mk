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
# The density was set for the about 8% more logic that the outline was sized
# for, 54% after routing. The drop measured 4.1% more cells (52%), but global
# placement raises either figure to its smallest uniform density, 0.56
# (GPL-0302), as it did for the base in this outline. The setting is left as
# the drop's layouts were built with it.
export PLACE_DENSITY = 0.54
