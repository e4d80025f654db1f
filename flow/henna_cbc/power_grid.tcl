# Top power grid: cell rails in the band, M8 and M9 mesh over everything

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and local straps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M7 carries no power, so the pins under the south row keep every M7 track up to the band.
# VDD and VSS take turns on M9 every 5 um, so a strap of each net lies under every bump of
# the 40 um grid.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20 -offset 4.2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset 1.7
# The stacked vias keep their M7 and M8 landings at minimum width. Full-width landings
# were 1.6 um wide on M7, over its 0.64 um limit, and packed the V6 cuts 34 nm apart.
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch 0.114 -min_width_layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions block the core grid's M8, so their own grid carries it on over them.
# Their M6 straps join M9 by stacked vias.
define_pdn_grid -macro -cells cbc_bank -name partitions -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 8.4 -pitch 20 -offset 4.2
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114 -min_width_layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114
