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

# M8 mesh, and M9 straps every 5 um in a 40 um pattern (VDD VSS VDD VSS VSS VDD VSS VDD).
# The pattern puts each VDD bump over a VSS strap with VDD straps 5 um either side,
# and each VSS bump, 20 um on in x, over a VDD strap between two VSS straps.
# M7 carries no power, so the pins under the south row keep every M7 track up to the band.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20 -offset 4.2
foreach {net offset} {VDD 3.8 VSS 8.8 VDD 13.8 VSS 18.8 VSS 23.8 VDD 28.8 VSS 33.8 VDD 38.8} {
  add_pdn_stripe -grid top -layer M9 -nets $net -width 1.6 -pitch 40 -offset $offset -extend_to_boundary
}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions block the core grid's M8, so their own grid carries it on over them.
define_pdn_grid -macro -cells cbc_bank -name partitions -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 8.4 -pitch 20 -offset 4.2
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

# The stacked vias from M6 to M9, over the partitions' M6 pins and the top's own M6
# straps, come after the grid from power_stacks.tcl.
