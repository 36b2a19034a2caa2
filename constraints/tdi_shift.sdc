# Deveron-TDI scan shift mode

set compute_period 40.0
set config_period 40.0
set test_level 1
source constraints/tdi_shared.sdc
