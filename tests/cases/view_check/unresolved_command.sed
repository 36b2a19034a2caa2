# Pixel stream budget left to the sign-off helper in a stand-alone functional SDC
# sed -f unresolved_command.sed build/flow/views/tdi_func.sdc > CASE/tdi_func.sdc, then VIEW_SDC_DIR=CASE VIEW_MODES=func scripts/view_check
/^set_units /a source /opt/signoff/sdc.tcl
0,/-clock clk -reference_pin \[get_pins {[^}]*}\]/s//{*}[at_mean_arrival clk]/
