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
