Hold cells by cause, and the attempts on them and on clock power
=================================================================

Release 1.2 targets at most 1,000 hold and shift-hold delay cells in the handed-off layout and at
most 8.6 mW of clock-network power at full load. Run K, ``make signoff`` of 0819875 from an empty
``build/``, handed off 1,540 hold and 801 shift-hold cells and 9.01 mW (the same figures as run J
of ``r10_planned_tree.rst``, on the same flow). This record counts those cells by cause, measures
the skew behind them, and gives the attempts that followed, each judged at global route on run J's
placement before any routing.

Where the hold cells are
------------------------

Each ``hold``, ``hold_mend`` and ``shift_hold`` cell of run J's global-route database was followed
through chains of such cells to the pins that it finally drives:

.. list-table::
   :header-rows: 1

   * - Final loads
     - Run J
     - Trial L1
   * - Functional, register inputs only
     - 445
     - 436
   * - Functional, logic gates (ahead of registers or banks)
     - 936
     - 822
   * - Functional, bank inputs
     - 158
     - 147
   * - Shift-hold, scan data pins
     - 801
     - 868

On run J's handed-off database with its extracted fast-corner parasitics, the shortest path through
each functional hold cell was traced from its launching register to its capture pin (1,716 capture
pins; the clock arrivals are the fast corner's, extracted):

.. list-table::
   :header-rows: 1

   * - Capture
     - Capture pins
     - Capture clock after launch clock, mean (min to max), ns
     - Hold slack now, mean, ns
   * - Lane banks, write data ``B_DIN``
     - 922
     - +0.120 (+0.024 to +0.199)
     - 0.465
   * - Drain stage registers, ``D``
     - 358
     - +0.119 (+0.056 to +0.194)
     - 0.407
   * - Lane registers, ``D``
     - 79
     - +0.127 (+0.046 to +0.189)
     - 0.414
   * - Lane banks, addresses ``B_ADDR`` and ``A_ADDR``
     - 99
     - +0.085 and +0.106
     - 0.374 and 0.519
   * - Weight, coordinate, ingress, drain and register-port registers, and paths from input ports
     - 258
     - +0.06 to +0.18 where a register launches
     - 0.28 to 0.39

Two causes stand out:

* The banks' inputs need 0.37 ns of hold at the fast corner (the macro's Liberty), and their clock
  came 0.12 ns after that of the registers that launch them, because the balance pads every group
  to within 0.10 ns of the latest at the slow corner and the bank pins sat behind stand-in chains
  of four ``sg13g2_buf_8``. A register and two or three gates of adder logic (0.3 to 0.45 ns) fall
  short of 0.37 + 0.12 + 0.05 of uncertainty + the global-route margin of 0.15 ns.
* Between gated groups the capture clock comes 0.06 to 0.2 ns after the launch clock at the fast
  corner, and a flip-flop's clock-to-output there (0.16 ns) does not cover that skew plus 0.05 ns of
  uncertainty and the 0.15 ns margin, even where the data path is one wire (drain stage to drain
  stage, scan data). The same margin makes every scan hop between two leaves whose clocks differ
  by more than about 0.06 ns need a shift-hold cell.

The hold slack after repair (0.28 to 0.52 ns at the fast corner) is well above the margin, because
each miss takes at least one ``sg13g2_dlygate4sd3_1`` (0.3 ns at the fast corner). The count of
cells, not their delay, is what the target measures. The global-route hold margin of 0.15 ns is
kept: a margin of 0.03 ns left nothing at sign-off in an earlier run.

Clock-network power by branch
-----------------------------

Sign-off's per-instance power of run J, summed over the clock cells below each gate:

.. list-table::
   :header-rows: 1

   * - Branch
     - Cells
     - mW
   * - Distribution, trunk, repeaters, stand-in chains and their delay cells (full activity)
     - 216
     - 2.98
   * - The 24 lane gates' leaves, drivers and gate buffers
     - about 230
     - 3.94
   * - Coordinate, weight and ingress gates
     - about 130
     - 1.3
   * - Drain and register-file gates (mostly stopped in the workload)
     - about 1,500
     - under 0.3

Of the distribution part, the seventeen stand-in chains (stand-in, gate buffer and leaf driver,
each an ``sg13g2_buf_8`` driving a single load) for the 16 bank clock pins and 80 free registers
took 0.69 mW, and the balance's delay cells 0.36 mW.

The counts come from ``scripts/analysis/hold_cells.tcl``, the paths and arrivals from
``scripts/analysis/hold_skew.tcl`` (each seen to stop on a database without hold cells).

Attempts
--------

Each trial started from run J's placed database (the same as run K's) and ran the tree stage and
global route at three to six threads. L2 and T4 are ``runs/r12_bank_clock.patch`` applied to
0819875, T4 with ``CTS_SPREAD=0.05 CTS_BANK_ADVANCE=1.0`` on make's command line; L1 was the
patch's first form (bank leaves on the last level, the small cell above up to two loads, no step
correction); T3 is 4d57d3e with ``CTS_SPREAD=0.05``. Clock power is an own estimate
(``scripts/analysis/clock_power_estimate.tcl``): OpenSTA at the typical corner with placement parasitics, each gate's
output activity taken from run J's sign-off activity and carried down its branch; it reads 14.6 mW
for run J against sign-off's 9.01, so only its differences are used.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest group at the tree stage (ns)
     - Hold and shift-hold cells at global route
     - Clock power estimate against run J
   * - Run J
     - the flow at 0819875
     - 2.345
     - 1,539 and 801
     - 0
   * - L1
     - the banks' clock pins on leaves of their own, balanced 0.5 ns ahead of the registers
       (``CTS_BANK_ADVANCE``); a buffer above one or two nearby buffers or gates is
       ``sg13g2_buf_4``
     - 2.462
     - 1,405 and 868
     - -3.4% (about -0.3 mW at sign-off)
   * - L2
     - L1 with the bank leaves on the middle level, the small cell above one load only, and the
       delay cells' steps corrected for the load they drive
     - 2.500
     - 1,368 and 1,002
     - -2.1%
   * - T3
     - the flow at 0819875 with every group balanced to within 0.05 ns of the latest
       (``CTS_SPREAD``, 0.10 in the flow)
     - 2.415
     - 1,550 and 877
     - +0.7%
   * - T4
     - L2 with the banks balanced 1.0 ns ahead and ``CTS_SPREAD`` 0.05
     - 2.539
     - 836 and 932
     - -2.7%

Global route of T4 read -0.931 ns of setup at the slow corner after its repair (run J: -0.193 ns on
the same placement), from the paths into the banks that the earlier bank clock shortens.

In L1 the banks came 0.58 to 0.72 ns ahead of the latest register group at the slow corner (about
0.2 ns at the fast corner), which removed 134 functional hold cells of about 1,000 bank-related
ones: the direct paths into the banks need about 0.38 ns at the fast corner. In L2 the padding
held the banks at the same place (1.81 to 1.91 ns), since they were balanced to the same advance.
T4 clocked them 1.37 to 1.63 ns, about 1 ns ahead, and the functional hold cells that end at banks
or at the logic ahead of them fell from 1,094 to 371: the bank cause is confirmed. But every trial
moved the other groups, the shift-hold cells rose (868 to 1,002 against 801), and the latest group
came 0.08 to 0.19 ns later, which puts the extracted latest register over its target of 2.55 ns;
T4 also left setup 0.74 ns worse at global route. The tighter balance of T3 did not narrow the
spread (2.054 to 2.415 ns against 2.041 to 2.345), because a delay cell's step (0.13 ns for the
smallest) is larger than 0.05 ns, and it added hold cells. None of the trials was taken into the
flow; the flow of release 1.2 is run K's. A next attempt would clock the banks about 0.75 ns ahead
with setup repair on the bank inputs before global route, order the scan hops between leaves from
the later leaf to the earlier one, and correct the delay cells' steps so that the latest group does
not move.

Release 1.2
-----------

Run M, ``make signoff`` of 4d57d3e from an empty ``build/`` (8 threads, about 100 minutes with the
own checks), built run K's flow with the three missed targets in the pending list. Its routed DEF
equals run K's:

::

    groute  cells 44269, of which 1539 hold buffers and 801 delay cells at scan data pins, 36834 um2
    SIGNOFF PASS tdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    clock_latency: slow     2.208   1.986   2.488   0.503     2.613
    release_targets: 3 targets missed and pending, 2 met
    make signoff: passed
    SIGNOFF PASS tdi: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)

Result
------

Three or more attempts each missed the hold-cell and clock-power targets: for the hold cells, the
scan order by the tree (run I), the banks clocked 0.5 ns ahead (L1, L2), the tighter balance (T3)
and the banks 1 ns ahead with it (T4); for the clock power, the planned tree (run I), sizing by
reach (runs J and K) and the small cells with the bank leaves (L1, about 8.7 mW if the estimate's
difference holds at sign-off). The standard-cell power target misses with the clock power. Both targets stand in ``signoff/pending`` with their best figures, and
``scripts/release_targets.tcl`` holds them no worse than release 1.1.
