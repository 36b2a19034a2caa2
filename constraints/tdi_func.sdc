# Deveron-TDI functional mode

set compute_period 7.518
set config_period 20.0
set test_level 0
source constraints/tdi_shared.sdc

# scan lockup latch, once the chains are stitched
set lockup_latches [get_cells -quiet scan_lockup*]
if {[llength $lockup_latches]} {
    # Bound the latch's path into the first clk flip-flop of chain 0 like a crossing, because the
    # clocks are unrelated here and scan_en holds that flip-flop on its functional input.
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockup_latches -to [get_clocks clk]
    set_false_path -hold -from $lockup_latches -to [get_clocks clk] ;# never sampled while scan_en is low
}
