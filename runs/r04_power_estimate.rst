Placed power estimate and the load ratios
==========================================

Two estimates were made on the first databases with a clock tree, before routing. Both rest on
placement parasitics, and the SRAM figures on the macros' own Liberty power tables.

The flow's ``power-estimate`` stage (``flow/power_estimate.tcl``) ran ``report_power`` at the
typical corner with OpenROAD's default switching activity, on the trial clock tree of the placed
design (RTL of commit 413bd20 in progress, 24 slots)::

    Group            Total (mW)   Share
    Sequential          10.0      22.7%
    Combinational        3.39      7.7%
    Clock                7.82     17.7%
    Macro               22.8      51.8%
    Total               44.1

Default activity cannot give the idle or quarter-load ratios, so ``scripts/power_ratio`` ran the
testbench's ``workload``, ``quarter`` and ``idle`` runs on the netlist with Verilator, took the
switching activity of each run's load window as SAIF, and reported standard-cell power at the
typical corner, macros left out:

.. list-table::
   :header-rows: 1

   * - Design
     - Full (mW)
     - Quarter (mW)
     - Idle (mW)
     - Quarter / full
     - Idle / full
   * - synthesized netlist, no wires
     - 16.19
     - 5.39
     - 0.120
     - 33.3%
     - 0.7%
   * - trial clock tree, placement parasitics
     - 23.80
     - 8.99
     - 0.198
     - 37.8%
     - 0.8%

Both ratios meet their targets (40% and 15%), the quarter-load one by 2.2 points only. If the rest
of the design scales with load, a quarter-load ratio q leaves (q - 0.25) / 0.75 of full-load power
in the always-running clock, which is about 17% here against the specification's budget of 15%.
The trial tree carried 163 buf_16 balancing buffers in its always-running part; the production tree
(``runs/r03_clock_tree.rst``) pads behind the local gates instead and uses buf_8, which cut the
default-activity clock power from 12.6 to 10.3 mW. The figures on the routed design, with extracted
parasitics, are in the README.

Not judged here: the always-running clock's power measured directly, which this estimate infers.
