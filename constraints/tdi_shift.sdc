# Deveron-TDI scan shift mode

set compute_period 40.0
set config_period 40.0
set test_level 1
source constraints/tdi_shared.sdc

# scan lockup latch, once the chains are stitched
set lockup_latches [get_cells -quiet scan_lockup*]
if {[llength $lockup_latches]} {
    # Bound the latch's path into the first clk flip-flop of chain 0 by half the shift period, because
    # the tester pulses both clocks in phase and the latch opens while cfg_clk is low. Its hold check
    # against the clk edge before stays timed.
    set_max_delay [expr {0.5 * $config_period}] -ignore_clock_latency -from $lockup_latches -to [get_clocks clk]
}
