# Layer values of the kit, and clock wires estimated as M5, where the tree is routed
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# The kit gives M8 and M9 no resistance, and the grid's drop cannot be computed without it.
# These are the extraction rules' values. No signal runs there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
