include = "signoff/tdi.limits.toml"
design = "design.json"

# The layout stage that the layout checks read; -D stage=place judges an earlier database while working.
[vars]
stage = "eco"

[files]
synth = "build/flow/synth/tdi.v"
odb = "build/flow/$stage/tdi.odb"
gds = "build/flow/$stage/tdi.gds"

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

# The tester drives and strobes the scan chains a quarter of the shift cycle from the clock.
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

# register handshake levels, each through a two-flop tdi_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regs.acknowledge"]
reason = "request and acknowledge levels of the four-phase register handshake"

# request fields, loaded on the compute side from the synchronized request level
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_wdata", "u_reg_port.hold_addr"]
to = ["u_regs.we_q", "u_regs.wdata_q", "u_regs.addr_q"]
reason = "held still from the request level's rise until the acknowledge falls"

# read data, loaded on the configuration side from the synchronized acknowledge level
[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "held still by the compute side from the acknowledge's rise until the next request"

# reset bridges
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.sync_stage1", "u_reset_sync.sync_stage2"]
reason = "compute reset, asserted asynchronously and released through its bridge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reg_port.u_compute_reset_catch.sync_stage1", "u_reg_port.u_compute_reset_catch.sync_stage2"]
reason = "compute reset seen by the configuration side: it clears the catch stages at once, so a pulse between two cfg_clk edges is kept, and a two-flop synchronizer on cfg_clk follows them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.sync_stage1", "u_cfg_reset_sync.sync_stage2"]
reason = "configuration reset, asserted asynchronously and released through its bridge"

# Header beats leave bit 30 free and pixel beats carry no data there.
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[30]"]
reason = "bit 30 is unused in both header and pixel beats"

# scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "scan chain 0 passes from its cfg_clk flip-flops to its clk flip-flops through this latch, which is open while cfg_clk is low"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched after global placement"

# Targets of release 1.3, against release 1.2 (run M: mean 2.208 ns and cell area 837,184 um2 as
# sign-off measures them). The mean arrival keeps release 1.2's target. The cell area may grow 1%
# over release 1.2 (845,556 um2) besides the 14,734 um2 of the 58 spare groups, which sign-off
# counts and the decap cells, which it does not. The latest register, the hold cells, the final
# stage's setup, the decap capacitance, the cell area without spares and the clock-network and
# standard-cell power at full load are held by scripts/release_targets.tcl: the two power targets
# and the hold cells stand in the project's pending list, so that check holds them no worse than
# release 1.2.
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
max = 2.40

[[goal]]
figure = "cell_area_um2"
max = 860290

# The block takes 1.0% of the specification's 2.5% static drop, and the chip's grid above the
# TopMetal1 pins the other 1.5%, because the two drops add.
[[goal]]
figure = "ir_drop_pct"
max = 1.0
