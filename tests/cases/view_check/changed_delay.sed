# Result stream budget cut from 3.4 ns to 3.3 ns in a stand-alone functional SDC
# sed -f changed_delay.sed build/flow/views/tdi_func.sdc > CASE/tdi_func.sdc, then VIEW_SDC_DIR=CASE VIEW_MODES=func scripts/view_check
0,/ -max 3\.4 /s// -max 3.3 /
