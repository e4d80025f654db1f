# Timing view of the routed partition at one corner (CORNER: SS, TT or FF), alone in its
# session, since with several corners loaded every view takes the slow clock to output
read_db $::env(ODB)
source flow/scripts/read_corner.tcl

# The constraints without drivers (FLOW_VIEWS), against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS)/cbc_bank.spef

write_timing_model -library_name cbc_bank_$::env(CORNER) $::env(VIEWS)/cbc_bank_$::env(CORNER).lib
