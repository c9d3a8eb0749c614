source $::env(PLATFORM_DIR)/setRC.tcl

# Clock trees are routed on M5 and up, so their wires are estimated on M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
