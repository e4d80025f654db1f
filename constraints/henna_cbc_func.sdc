# henna_cbc functional mode (ps, fF)

# clk: 1000 ps, unless a speed grade's constraints set cbc_clock_period before they read these
if {![info exists cbc_clock_period]} {
  set cbc_clock_period 1000
}
create_clock -name clk -period $cbc_clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift is off in this mode, so the scan mux selects functional data and the clock gates follow their enables.
# The layout flow leaves scan_en free (FLOW_SCAN_FREE) so that its repair also sees the shift paths.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Free in the flow, scan_en still switches only in shift, so its paths get the shift period of 10 cycles.
  # At one cycle the partitions' scan_en pins miss by 200 ps, and repair gave up on every other path.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# drivers and loads
# Timing views of the top are written without the drivers (FLOW_VIEWS), which would
# otherwise be counted into every arc of the view
if {![info exists ::env(FLOW_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n req_valid* req_draw[*] req_range* req_slot* req_tag*}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {fill_valid fill_config fill_id* fill_data* pf_ready}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in*}]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request interface
set request_in [get_ports {req_valid* req_draw[*] req_range* req_slot* req_tag*}]
set_input_delay {*}$outside -max 400 $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max 400 [get_ports {req_ready* req_draw_done*}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready* req_draw_done*}]

# return interface
set_output_delay {*}$outside -max 400 [get_ports ret_*]
set_output_delay {*}$outside -min 0 [get_ports ret_*]

# fill interface
set fill_in [get_ports {fill_valid fill_config fill_id* fill_data*}]
set_input_delay {*}$outside -max 450 $fill_in
set_input_delay {*}$outside -min 0 $fill_in
set_output_delay {*}$outside -max 450 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# prefetch interface
set_input_delay {*}$outside -max 500 [get_ports pf_ready]
set_input_delay {*}$outside -min 0 [get_ports pf_ready]
set_output_delay {*}$outside -max 500 [get_ports {pf_valid pf_addr* pf_id*}]
set_output_delay {*}$outside -min 0 [get_ports {pf_valid pf_addr* pf_id*}]

# Reset comes from the shader core's reset register in the collector strip, like a request, and is registered on entry.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The scan pins carry no data in this mode. They get half a period each way, as the partition's ports do.
set scan_budget [expr {$cbc_clock_period / 2.0}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The layout flow holds the south-edge ports to a margin (FLOW_PORT_MARGIN: output and hold, ps).
# The flat run counts each budget from the mean clock arrival of every register, whose
# partitions clock earlier than the top, so an output there reads about 30 ps tighter than here
# and an input's hold about 15 ps tighter.
if {[info exists ::env(FLOW_PORT_MARGIN)]} {
  lassign $::env(FLOW_PORT_MARGIN) output_margin hold_margin
  foreach {ports budget} [list [get_ports {req_ready* req_draw_done* ret_*}] 400 [get_ports fill_ready] 450 \
      [get_ports {pf_valid pf_addr* pf_id*}] 500 [get_ports scan_out*] $scan_budget] {
    set_output_delay {*}$outside -max [expr {$budget + $output_margin}] $ports
  }
  set_input_delay {*}$outside -min [expr {-$hold_margin}] [concat $request_in $fill_in [get_ports {pf_ready rst_n scan_en scan_in*}]]
}
