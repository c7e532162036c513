source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives the mesh layers no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock wire is estimated on M5 before routing, not at the platform's mean of 51 ohm/um,
# and clock nets route on M4 to M7
set_wire_rc -clock -layer M5
