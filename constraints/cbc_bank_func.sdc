# cbc_bank functional mode (ps, fF)

# Clock: 1000 ps, unless a speed grade's constraints set cbc_clock_period before they read these
if {![info exists cbc_clock_period]} {
  set cbc_clock_period 1000
}
create_clock -name clk -period $cbc_clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable
# The flow leaves the scan enable free (FLOW_SCAN_FREE), so that repair sees both modes
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Scan enable is held low in functional mode, which removes the shift paths
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads of the top
set data_inputs [all_inputs -no_clocks]
# Timing views of the partition are written without the drivers (FLOW_VIEWS), which
# would otherwise be counted into every arc of the view
if {![info exists ::env(FLOW_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# Half the period on the partition's side of each port, half on the top's
set port_budget [expr {$cbc_clock_period / 2.0}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
