source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the mesh layers no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
