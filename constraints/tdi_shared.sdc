# Deveron-TDI constraints shared by every mode

# compute clock
create_clock -name clk -period $compute_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# configuration clock
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Limit every net to eight loads, the kit's Liberty fanout limit, which binds the clock tree too.
set_max_fanout 8 [current_design]

# Port drivers and loads. The hand-off timing views leave the clock pins without a driving cell,
# because write_timing_model counts a clock pin's driver into every arc from that pin, and the chip
# drives them from its own clock tree: with the driver, the views' clock-to-output and hold arcs
# came 0.020 to 0.160 ns late (doc/integration.rst). flow/views.tcl sets the variable.
if {[info exists ::tdi_views_ideal_clock_drive] && $::tdi_views_ideal_clock_drive} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Hold test_mode at the mode's level, low in functional mode and high while shifting.
set_case_analysis $test_level [get_ports test_mode]
# Hold scan_en at the same level, so that the scan muxes and clock gates follow the mode.
set_case_analysis $test_level [get_ports scan_en]

# Budgets count from the mean clock arrival at the registers, measured once the tree is built.
source /opt/signoff/sdc.tcl
set compute_arrival [at_mean_arrival clk]
set config_arrival [at_mean_arrival cfg_clk]

# pixel stream and its ready
set_input_delay {*}$compute_arrival -max 3.0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$compute_arrival -min 0.0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]

# result stream and its ready
set_output_delay {*}$compute_arrival -max 3.4 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready}]
set_output_delay {*}$compute_arrival -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready}]

# register port
set_input_delay {*}$config_arrival -max 9.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$config_arrival -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$config_arrival -max 8.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$config_arrival -min 0.0 [get_ports {reg_ack reg_rdata*}]

# The tester drives and strobes the scan chains a quarter of the shift cycle from the clock, which
# leaves half the cycle for the wire between a south pin and its chain end. Chain 0 starts with the
# cfg_clk flip-flops, so its input counts from cfg_clk, and every chain ends on clk. In functional
# mode the same quarter period keeps the chain outputs timed.
set scan_budget [expr {0.25 * $compute_period}]
set config_scan_budget [expr {0.25 * $config_period}]
set config_scan_input [get_ports {scan_in[0]}]
set compute_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$config_arrival -max $config_scan_budget $config_scan_input
set_input_delay {*}$config_arrival -min 0.0 $config_scan_input
set_input_delay {*}$compute_arrival -max $scan_budget $compute_scan_inputs
set_input_delay {*}$compute_arrival -min 0.0 $compute_scan_inputs
set_output_delay {*}$compute_arrival -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$compute_arrival -min 0.0 [get_ports scan_out*]

# Each crossing below settles through a two-flop synchronizer or is qualified by one, so its
# data path is bounded by one compute period, whatever the clock latencies, and has no hold check.
set crossing_bound 7.518

# crossing points
set request_fields [get_cells u_reg_port.hold_*]
set request_stage [get_pins u_request_sync.sync_stage1*/D]
set request_level [get_fanin -to $request_stage -startpoints_only -only_cells]
set acknowledge_stage [get_pins u_reg_port.u_ack_sync.sync_stage1*/D]
set acknowledge_level [get_fanin -to $acknowledge_stage -startpoints_only -only_cells]
set read_capture [get_pins u_reg_port.reg_rdata*/D]
set read_hold [get_fanin -to $read_capture -startpoints_only -only_cells]
set reset_inputs [get_ports {rst_n cfg_rst_n}]

# Bound the request fields, which hold still from the request level's rise until the acknowledge falls.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk] ;# sampled only after the synchronized request

# Bound the request level into the first stage of its synchronizer in the compute domain.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_level -to $request_stage
set_false_path -hold -from $request_level -to $request_stage ;# asynchronous to the capturing clock

# Bound the acknowledge level into the first stage of its synchronizer in the configuration domain.
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge_level -to $acknowledge_stage
set_false_path -hold -from $acknowledge_level -to $acknowledge_stage ;# asynchronous to the capturing clock

# Bound the read data, which holds still from the acknowledge level's rise until the request falls.
set_max_delay $crossing_bound -ignore_clock_latency -from $read_hold -to $read_capture
set_false_path -hold -from $read_hold -to $read_capture ;# sampled only after the synchronized acknowledge

# Bound the reset inputs, which are asserted asynchronously. Each reaches the first stage of its
# bridges (the compute reset also its catch stages on the configuration clock) and, in test mode, every register.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs ;# asynchronous to every clock
