# Deveron-TDI limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling, twice the estimate of about 30,000 cells
cells = 60000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# compute and configuration clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# both clocks during scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

# pixel stream, against the compute clock
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

# result stream, against the compute clock
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

# register port, against the configuration clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

# one 16-frame stack: 16 x 1,024 pixel cycles and 512 drain cycles, plus headers and latency
[[goal]]
figure = "bench_stack_cycles"
max = 17000

# outline fixed at RTL freeze: die 1939.68 x 1387.26 um, 54% starting utilization at 1.4 : 1
[[goal]]
figure = "die_area_um2"
min = 2690000
max = 2691000
