# Timing view of the routed top at one corner (CORNER: SS, TT or FF), alone in its session,
# with the partitions by their own view of that corner
read_db $::env(ODB)
source flow/scripts/read_corner.tcl
read_liberty $::env(BANK_VIEWS)/cbc_bank_$::env(CORNER).lib

# The constraints without drivers (FLOW_VIEWS), against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS)/henna_cbc.spef

write_timing_model -library_name henna_cbc_$::env(CORNER) $::env(VIEWS)/henna_cbc_$::env(CORNER).lib
