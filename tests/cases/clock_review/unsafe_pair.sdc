# Clocks of the unsafe pair case

create_clock -name clk -period 10 [get_ports clk]
create_clock -name cfg_clk -period 20 [get_ports cfg_clk]
set_input_delay -clock clk 1 [get_ports in_data]
set_output_delay -clock clk 1 [get_ports out_data]

set returned_stage [get_pins u_returned/D]

# Bound the returned level by one clk period, because it is sampled only after it has settled.
set_max_delay 10 -ignore_clock_latency -to $returned_stage
set_false_path -hold -to $returned_stage ;# asynchronous to the capturing clock
