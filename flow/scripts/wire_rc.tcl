source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, almost three times what
# the M5 they run on has, and the tree builder then adds levels it does not
# need. Clock wires are estimated as M5.
set_wire_rc -clock -layer M5

# UPPER POWER LAYERS
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on them. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
