include = "signoff/tdi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tdi.v"
odb = "build/flow/final/tdi.odb"
gds = "build/flow/final/tdi.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tdi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdi_shift.sdc"]

[power]
workload = "test=workload"

# Every port is driven by sg13g2_buf_4 and loaded with 10 fF, as the neighbouring DMA and compressor sit close by.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift keeps the functional budgets on the stream and register ports.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]
