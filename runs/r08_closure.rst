Closure of the frozen RTL: hold repair, clock leaves and the rebuild
=====================================================================

This record follows run B of ``runs/r07_frozen_rtl.rst``, whose whole sign-off ended SIGNOFF OPEN on
setup (-0.037 ns on ``u_regs.read_data[19]``) and clock-pin slew (200.7 ps on four pins), with the
project's insertion-delay check at 2.867 ns. It takes each open figure back to its cause on run B's
databases, records the clock-tree and hold-repair runs that followed, and ends with run D, the
rebuild of commit 770157a from an empty ``build/`` by ``make signoff``.

Run B: hold cells by cause
--------------------------

Every hold cell of run B's ECO database was followed to the pins that it finally drives
(``hold*`` cells, through chains of them). All 2,954 are ``sg13g2_dlygate4sd3_1``, 0.6 to 0.84 ns
each at the slow corner.

.. list-table::
   :header-rows: 1

   * - Drives
     - Cells
     - Area (um2)
   * - functional logic only
     - 1,213
     - 19,808
   * - scan data pins only (shift-mode hold)
     - 1,270
     - 20,739
   * - scan data pins and functional logic on one net
     - 320
     - 5,225
   * - bank inputs (alone or with others)
     - 151
     - 2,466
   * - total
     - 2,954
     - 48,238

The 320 shared cells delay functional paths for a shift-mode hold. The functional cells sit mostly
between neighbouring gated groups (drain stage to drain stage, within the coordinate unit and the
lanes), where clock skew at the fast corner reached 0.22 to 0.35 ns between two stages. An analysis
of run B's clock-tree database at the fast corner with a 0.15 ns margin found 2,416 endpoints under
it: 1,789 scan data pins, 446 register to register, 135 bank inputs and 46 port inputs. The last
setup miss runs through one functional hold cell::

    1   29.4136    0.2091    0.8376    9.1716 ^ hold23256/X (sg13g2_dlygate4sd3_1)
                                       -0.0371   slack (VIOLATED)

The clock net ``clknet_4_11_0_core_clk``, listed in r07 with 17 loads, drives seven clock cells and
ten antenna diodes. The other clock nets over eight loads (14, 13 and 9) are also made up by
diodes, which sign-off's fanout check sets aside. No clock net drives more than eight cells.

Changes to hold repair (commit 770157a)
---------------------------------------

* Shift-mode hold is repaired first, with test mode and scan enable held at 1, by one delay cell
  ahead of each scan data pin (``repair_shift_hold`` in ``flow/repair.tcl``), at the clock tree
  stage and at global route. No functional net carries a delay for shift-mode hold.
* The resizer's hold repair at global route keeps 0.3 ns of setup slack
  (``GROUTE_HOLD_SETUP_MARGIN``), the loss of setup from global route to extraction in run B
  (-0.176 to -0.446 ns). The hold margins (0.05 ns at the tree, 0.15 ns at global route, 0.03 ns in
  the ECO round) are unchanged.
* The misses that the resizer leaves get a delay cell sized to each miss (``sg13g2_dlygate4sd1_1``,
  ``sd2_1`` or ``sd3_1``) instead of ``sd3_1`` everywhere.
* Cells added by hand at global route go in under placement estimates. Inserted under global-route
  estimates, 1,539 scan delay cells stopped the stage::

      [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
      [WARNING EST-0165] Exception during parasitic update: GRT-0232.
      [ERROR EST-0104] inconsistent parasitics state

Clock leaves
------------

Run B's slow clock pins sat behind a leaf buffer copy that ``spread_leaves`` placed at the centroid
of two registers 196 um apart, which legalization moved 70 um. Commit 770157a places every leaf
buffer and copy at the register nearest its group's centroid, which is always a placeable spot,
caps each group at eight registers, and ends the stage with an audit of fanout and leaf reach.

Four further trees were built from run B's placement to bound the leaves' reach, each judged at the
tree stage (placement estimates, slow corner) and the best ones at global route. None of them went
into run D, and their code is not in the flow.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency mean, least, most (ns)
     - Leaf nets reaching over 80 um, farthest (um)
     - Global route setup WNS, TNS (ns)
     - Hold and scan delay cells at global route
   * - run B (builder's tree, leaves moved to their centroid)
     - 2.337, 2.151, 2.518
     - not measured
     - -0.176, -0.286
     - 2,954 in all
   * - leaves beside their registers, at most eight (770157a, run D)
     - 2.340, 2.147, 2.523
     - 863, 358
     - -0.289, -2.580
     - 1,854 and 1,694 (55,105 um2)
   * - every leaf with a register over 80 um split, groups of 120 um
     - 2.395, 2.224, 2.595
     - 505, 453
     - not routed
     - -
   * - every local gate's subtree built again from its registers up (groups of at most eight within
       120 um, upper levels ``sg13g2_buf_16``)
     - 2.426, 2.270, 2.610
     - 331, 138
     - -0.932, -10.53 (4 threads)
     - 1,751 and 2,094
   * - the same below the root gate, slot gate tapped from the root gate's output
     - 2.392, 2.243, 2.587
     - 332, 138
     - -0.423, -6.466
     - 1,499 and 2,205

The subtrees built from the registers up bound every leaf to 138 um, where the builder's leaves
under a slot word reached 300 to 450 um (a word's 32 registers spread 500 um along the bit
slices). At global route, however, their upper nets came out heavy (one root-level net of
0.56 pF took 0.48 ns to drive), and groups that the tree stage had balanced within 0.15 ns
landed 0.5 ns apart (drain stage 2 at 2.80 ns against stage 3 at 2.31 ns), which set the worst
setup paths. The balance is computed on placement estimates, so a tree whose long nets the
global router lengthens unevenly loses it. Routed at 4 threads and extracted, the last of these
trees read setup -0.953 ns (TNS -10.76 ns) and hold 0.000 ns at the fast corner, against -0.307 ns
for run D at the same stage. Run D therefore keeps the builder's tree with the leaf fixes.

Other figures
-------------

* The routing stop GRT-0183 of run C names ``net21034``, a signal net from the global-route slew
  repair (``load_slew21035``, ``sg13g2_buf_4``) whose loads run 185 um north from the lane (1, 1)
  channel to a buffer in the first row above that lane's banks, across the banks, where Metal2 to
  Metal4 are blocked. Why the maze route's heap underflows on it was not found. Run D routes with
  run B's settings.
* Static IR drop: sign-off's configuration sets no supply sources, so each supply net is fed over
  its 25 TopMetal1 stripes, each held at the supply along its whole length. Only the Metal1 rails,
  the Metal5 straps and the via stacks then drop: run B's worst VDD instance
  (``clkbuf_4_14_0_core_clk``, 24.6 um from a stripe) read 0.711 mV at 72.75 mW. The reports of the
  2.00% in r06 are no longer on disk, so that figure's cause stays unknown. The stripes' own
  resistance (about 7 ohm each over the core height) is left out, so the figure is the block's
  share only on a chip whose TopMetal2 straps hold every stripe.
* Bank clocking in the gate-level power simulation: the synthesized and the routed netlists of the
  frozen RTL clock the banks on exactly the root gate's open cycles, as the RTL does (67,725 of
  67,763 cycles of the workload window). The synthesized netlist of dabb44b that read 84% is no
  longer on disk. 38.28 mW over 45.37 mW of bank power is 84.4%, so the figure was most likely
  taken from bank power rather than counted. ``scripts/power_ratio`` now counts both and fails when
  the netlist differs from the RTL by more than two edges.
* The surviving mutant ``u_splat.end2_q`` (reset removed) is caught by a compute reset in test mode
  with the clock stopped, where the reset bridge is bypassed and ``rst_n`` alone must clear every
  register (commit ea8e27c). Mutants: 30 of 30 and 20 of 20.

Run D: the rebuild
------------------

Run D is ``make signoff`` in a clean checkout of commit 6bbf439 (the flow of 770157a) and an empty
``build/``, at the pinned 8 threads. The later commits change only the ECO round and the recording of
sign-off, so their ``make signoff`` reran the ECO round and what follows it. The stages to the final one ran once. Its clock tree repeated run B's to the picosecond
(2.147 to 2.523 ns), and the leaf audit read no clock net over eight loads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ns)
     - Hold WNS slow, fast (ns)
     - Notes
   * - clock tree
     - +0.020, 0
     - +0.138, +0.042
     - 44 delay cells at scan data pins
   * - global route
     - -0.289, -2.580
     - +0.353, +0.141
     - 1,854 hold cells and 1,694 scan delay cells (55,105 um2), no overflow, 17 antenna
       violations left to the router
   * - detailed route
     - -
     - -
     - no router violation, no antenna violation after one round
   * - final (extracted)
     - -0.307, -2.436
     - +0.028, +0.004
     - run B read -0.446 and -5.068 here

Run B's extracted final stage had 25 setup misses and run D's 23, on the same paths: the register
read multiplexer (``u_regs.read_data``), the drain's clear gate and counter, and two lane and ingress
registers. The register read path still carries a 0.75 ns hold cell (which stage added it was not
traced; the clock-tree stage's hold repair keeps no setup margin), and a ``sg13g2_nor2_1`` that
drives 0.14 pF at a 1.78 ns slew.

Three ECO rounds ran on run D's final database, each at 8 threads and each followed by GDS, views
and a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Setup after extraction (ns)
     - Sign-off
   * - 7f5225e: delay cells on failing paths made smaller
     - +0.014
     - FAIL: clock-pin slew 182.2 ps on 3 pins; one flip-flop output at 300.2 fF (limit 300);
       the slack row of the pending list passed and had to go; own insertion-delay check 2.895 ns
   * - c6d2af1: slow clock pins given a leaf copy or a stronger leaf, drive-1 outputs held to 0.27 pF
     - -0.261 (5 endpoints)
     - OPEN: slack, clock-pin slew 153.5 ps on 2 pins; electrical passes; insertion delay 2.851 ns
   * - fc2a73b: setup aimed at 0.3 ns before routing, far clock pins buffered one stage deeper
     - -0.050
     - see below

The first rounds showed that the reroute of the touched nets moves the worst path by up to
0.28 ns, which is why the last round aims at 0.3 ns before routing. A leaf copy on the leaf's
input net brought ``u_weight.g_lane[2].addr_q[2]`` to a sharp clock edge, but the input net's own
wire then crosses the lane (1, 0) banks, so its insertion delay stayed at 2.85 ns.

Run D3: sign-off of the handed-off layout
-----------------------------------------

Run D3 is run D's final database with the ECO round of fc2a73b (288 nets routed again, no router
or antenna violation), its GDS and views. The whole sign-off run first read::

    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row tdi:clocks: remove the row
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.050465 ns (at least 0), u_splat.u_lane_r1c0.sum_addend_q[0]$_DFF_P_/Q
                 to u_splat.u_lane_r1c0.sum_newer_q[29]$_DFF_P_/D; 1 of 14339 endpoints miss, by 0.05047 ns in all
    PASS  drc          3 of 3 items passed, 1505 s
    SIGNOFF FAIL tdi (not signed off): 26 passed; failed: clocks; open: slack

With the clock row taken off the pending list, the run was repeated with ``--record`` (about
30 minutes), which wrote ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN tdi (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable there because the rebuild's checkout had no locked limits beside
it; ``signoff lock`` in the project passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B (r07)
     - Run D3
   * - setup, slow corner (ns)
     - -0.037 (1 endpoint)
     - -0.050 (1 endpoint)
   * - hold, fast and slow (ns)
     - +0.032, +0.152
     - +0.054, +0.092
   * - clock-pin slew, typical (ps)
     - 200.7, 4 pins over 150
     - 122.7, none over
   * - insertion delay, slow, extracted (ns)
     - 2.258 to 2.867, mean 2.440
     - 2.293 to 2.886, mean 2.475
   * - insertion delay, typical and fast, mean (ns)
     - not measured
     - 1.567 and 1.046
   * - port register skew (ns)
     - within the bar
     - 0.270, within the bar
   * - static IR drop, VDD and VSS
     - 0.059%
     - 0.073% (0.88 mV) and 0.055% (0.66 mV)
   * - cell area (um2)
     - 860,771
     - 867,280
   * - power, sign-off's workload (mW)
     - 72.75
     - 72.72

The project's own checks on run D3: four-state reset, scan shift (six chains of 1,151 and 1,152
flip-flops, one lockup latch), gate coverage (99.7% gated, 96.6% behind a local gate), clock
review, view read-back and the floorplan check pass. The insertion-delay check fails::

    clock_latency: slow     2.475   2.293   2.886   0.593     3.031
    clock_latency: typ      1.567   1.442   1.864   0.422     1.957
    clock_latency: fast     1.046   0.951   1.277   0.326     1.341
    clock_latency: slow-corner maximum 2.886 ns at u_splat.u_lane_r1c1.weight_addend_q[3]$_DFF_P_/CLK, limit 2.700 ns

The power of the three workloads (``scripts/power_ratio``, typical corner, gate-level activity of
the routed netlist; estimates) in mW. The root gate opened on 67,725 of the workload window's
67,763 cycles in the netlist as in the RTL, and on 66,581 of 66,619 in the quarter-load window.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock network
     - Registers
     - Logic
     - Leakage
     - Standard cells
     - Banks
     - Against full load
   * - ``workload``
     - 10.733
     - 12.591
     - 5.698
     - 0.012
     - 29.034
     - 45.374
     - 100%
   * - ``quarter``
     - 5.052
     - 3.935
     - 1.742
     - 0.012
     - 10.740
     - 12.130
     - 37.0% (limit 40%)
   * - ``idle``
     - 0.162
     - 0.086
     - 0.000
     - 0.012
     - 0.259
     - 0.001
     - 0.9% (limit 15%)

What stays open
---------------

* Setup: -0.050 ns on one endpoint of the lane (1, 0) accumulate path, after three ECO rounds.
  Its launching register sits behind two of the tree's balancing delay cells (2.86 ns) and drives
  a 0.64 ns hold cell that the round kept (why the swap was refused was not traced).
  The reroute of each round moved the worst path by up to 0.28 ns, so the round's own timing does
  not predict the result; a second pass on the round's own extraction was not written.
* Insertion delay: 2.886 ns at the slow corner against 2.7 ns. The ECO round's far-pin buffer put
  ``weight_addend_q[3]`` one stage deeper, and the leaf copy of ``u_weight.g_lane[2].addr_q[2]``
  sharpened its clock edge but kept its late arrival, because the wire that crosses the banks
  moved to the leaf's input. The builder's tree leaves one register in the row above a bank
  grouped with one below it (187 um apart); a leaf partition that knows the banks was not written.
* The handed-off layout is not one clean ``make signoff`` at fc2a73b: run D rebuilt every stage at
  6bbf439 from an empty ``build/``, and the ECO round, GDS, views and sign-off ran again at fc2a73b
  on a copy of its final database. Only the ECO round's script and settings differ between the two.
