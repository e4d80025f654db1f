# Layer values of the kit, and clock wires estimated as M5, where the tree is routed
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
