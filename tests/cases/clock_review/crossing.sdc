# Clocks of the crossing case

create_clock -name clk -period 10 [get_ports clk]
create_clock -name cfg_clk -period 20 [get_ports cfg_clk]
set_input_delay -clock clk 1 [get_ports {enable in_data}]
set_output_delay -clock clk 1 [get_ports out_data]

# ignored crossing
set_false_path -from [get_cells u_back] -to [get_cells u_returned]
