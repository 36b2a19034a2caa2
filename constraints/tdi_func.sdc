# Deveron-TDI functional mode

set compute_period 7.518
set config_period 20.0
set test_level 0
source constraints/tdi_shared.sdc
