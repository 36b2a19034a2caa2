First whole sign-off run
========================

The first routed layout (RTL and clock tree of commit 21d9474, routed with the routing stages of
commit c7d4233 in a working revision that global-routes with Metal2 and Metal3 held back for pin
access) went through ``signoff run signoff/tdi.toml`` in both modes at all three corners, then
through the project's own checks (``make own-checks`` pointed at that database). The sign-off ran
for about 20 minutes on 10 cores and ended in SIGNOFF FAIL only because the pending list still
named checks that now pass; with the list corrected it is open on the rows below.

Passed: design, bench, coverage (99.6% lines, 99.0% branches), mutants (29 of 30, 20 of 20),
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing (no router
marker), antenna, power (73.26 mW with 44.30 mW in the banks), ir (24.0 mV, 2.00% against 2.5%),
corners, parasitics, sdc, constrained and exceptions. Not passed::

    slack       setup -1.894 ns slow, 135 endpoints; hold -0.503 ns slow, -0.136 ns fast
    drc         8,579 markers: M5.b 1,058 on the grid's Metal5; NW.d, pSD.c/d/f/g, NW.b1 in rows
                beside the banks
    lvs         Metal1 rails touch the banks' inner Metal1 at one edge of each bank
    clocks      clock-pin slew 340 ps at typical on 57 drain pins (limit 150 ps)
    electrical  90 slew and 32 capacitance misses at slow
    record      no runs/signoff.csv yet

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift``
     - PASS, six chains shifted
   * - ``scripts/gate_coverage.tcl``
     - PASS, 99.7% of flip-flops gated
   * - ``scripts/clock_review.tcl``
     - PASS, both crossing directions user-ignored by bounded maximum delays
   * - ``scripts/clock_latency.tcl``
     - PASS, slow corner 2.253 to 2.545 ns (late-derated 2.672), skew 0.292 ns
   * - ``scripts/power_ratio``
     - FAIL, quarter load 41.7% (limit 40%), idle 0.9% (limit 15%)
   * - ``scripts/four_state_sim``
     - FAIL, ``scan_out[1]`` to ``scan_out[5]`` unknown after reset
   * - ``scripts/check_floorplan.tcl``
     - FAIL on ``scan_chains`` only: its tracer finds no chain on the routed database

Diagnosis so far. The quarter-load miss confirms the estimate of ``runs/r04_power_estimate.rst``:
6.27 of the 12.34 mW at quarter load is clock, because the ready window keeps the root gate open
between beats and the tree down to the local gates runs on every cycle. The unknown ``scan_out``
pins come from chains that end on flip-flops without reset, which the stitcher can avoid by ending
each chain on a reset flip-flop. The floorplan check's chain tracer stops at a cell that routing
added behind ``scan_in``, while ``scripts/scan_shift`` traces the same chains on the netlist. The
DRC and LVS faults both sit along the banks' edges and on the grid's Metal5, which points at the
row cut beside the macros and the grid's stripe spacing; the setup miss and the drain's slew and
capacitance misses were found before routing in commit 37227c2's layout and need the routing of
that commit. None of these was fixed in this run.
