Clock power of the base layers with spare groups
================================================

Runs P and Q (``runs/r14_spares.rst``) passed sign-off but came out 0.051 mW over release 1.2 in
the clock network and 0.096 mW over it in the standard cells (own power check, full load,
typical), beyond the spare and decap cells' leakage. This record traces where the power went, the
trials that tried to take it back through the scan order, and the change to the tree that the
release takes. Every trial ran from run P's placed database (the same global placement), at four
threads for the tree stage and global route.

Where run P's power goes
------------------------

OpenSTA at the typical corner with run P's extracted parasitics and the own power check's
full-load activity (``report_power -instances``), summed by the tree level and the number of
loads of each clock buffer:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P
   * - Clock network: internal and switching power
     - 4.745 and 4.510 mW
   * - ``sg13g2_buf_8`` with a single load above the leaves: 110 leaf drivers, 50 gate buffers,
       17 stand-ins, 8 lower distribution buffers
     - 185 cells, 0.935 mW internal, 0.161 mW on their output nets
   * - Shift-hold delay cells at scan data pins
     - 567 cells, 0.063 mW (0.11 uW each)
   * - Functional hold delay cells
     - 1,538 cells, 0.98 mW (0.64 uW each)

Trial M0 (release 1.2's flow from its global placement, ``runs/r14_spares.rst``) was taken on
through detailed routing, the ECO rounds and the views. Its own power check read release 1.2's
figures again (9.204 and 27.419 mW), and its per-instance power splits run P's 0.051 mW in the
clock network: the internal power of the tree's cells is equal (4.7456 against 4.7453 mW), and
the switching power of the clock nets is 0.052 mW higher in run P, spread over many nets (leaf
drivers +0.033, gate buffers +0.017, leaves +0.014, middle distribution +0.009, lower distribution
-0.020 mW; of the 2,124 clock cells of equal cell and fanout, the largest change is 9 uW). The
decap's 4.5 uW of leakage is reported in the clock group. The difference lies in the routes of the
clock nets, not in the tree.

Against trial M0 at global route, run P's clock
nets have the same half-perimeter wire (485,995 against 485,749 um) and 0.7% more global-route
guide, while the other nets grew by 70 mm of half-perimeter wire (1,942,877 against 1,872,543 um).
The scan order accounts for that: its chains hold 259,864 um of scan wire in run P against
181,991 um in trial M0, for 1,354 links between two local gates against 1,995.

Scan links priced by the tree's skew
------------------------------------

In run P's handed-off layout, a link between two local gates took a shift-hold cell in 39% of
cases, and the outcome follows the pair of gates and the direction: of 1,173 ordered gate pairs,
689 never took one and 452 always did. The fast-corner clock arrivals at the tree stage sorted
these links well on run P's own order (under 0.10 of links took a cell where the capture clock
came no later than the launch clock, 0.29 at 0.01 ns later, 0.71 at 0.03 ns, 0.9 from 0.05 ns).
Trials T1 and T2 priced each link between two gates by a logistic curve fitted to that (midpoint
0.022 ns, width 0.011 ns) times a penalty, and reversed runs with their inner links priced in
their new direction:

.. list-table::
   :header-rows: 1

   * - Trial
     - Penalty
     - Scan wire
     - Expected shift-hold links
     - Hold and shift-hold cells at global route
     - Setup at global route (ns)
   * - run P (250 um a pair on two gates)
     - -
     - 259,864 um
     - -
     - 1,540 and 567
     - -0.240
   * - T1
     - 250 um
     - 171,185 um
     - 394
     - 1,572 and 825
     - -0.190
   * - T2
     - 150 um
     - 143,792 um
     - 491
     - 1,501 and 1,051
     - -0.194

The curve did not hold on the orders that it chose. On T1's links, a capture clock no later than
the launch clock at the tree stage still took a shift-hold cell in 16 to 23% of cases, and 0.03 ns
later in 51%: the order picks the links whose tree-stage skew errs low, so the skew after routing
is worse than the curve says. This is the same result as trials S1 and S2 of release 1.3's first
runs. The scan cost by leaf and gate is kept.

A second construction of the order was tried off line on run P's chains (leaf groups taken whole,
then segment reversal and moves of one to three flip-flops within 80 places): at penalties of 40,
80 and 120 um it gave 165, 204 and 248 mm of scan wire for 2,396, 1,784 and 1,320 links between
gates, the same trade as the flow's order (182 mm for 1,995 at 100 um, 260 mm for 1,354 at
250 um). A better search of the same cost does not shorten the wire at an equal count, and a
shorter wire at the flow's order brings the shift-hold cells back to release 1.2's count. The
scan order was left as in run P.

Single-load buffers
-------------------

The tree builds the same levels over every branch, so a small group has buffers that drive one
load each: a leaf driver above one leaf, a gate buffer above one driver, a stand-in above one gate
buffer, a lower distribution buffer above one gate. Each stands beside its load. As
``sg13g2_buf_8`` such a buffer adds its 8.6 fF input and twice the internal energy of
``sg13g2_buf_4`` (0.041 against 0.020 pJ a rise at the typical corner's middle entry), and the
185 of them in run P took 0.94 mW. Trial C1 makes every buffer above the leaves with a single load
``sg13g2_buf_4`` (``CTS_SINGLE_LOAD_BUFFER``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P
     - Trial C1
   * - Tree stage: latest group, mean latency (slow, placement parasitics)
     - 2.344, 2.213 ns
     - 2.344, 2.214 ns
   * - Balance delay cells (two rounds and a pass)
     - 97 + 22 + 1
     - 91 + 20 + 0
   * - Clock-power estimate (``scripts/analysis/clock_power_estimate.tcl``, run P's sign-off activity)
     - 14.516 mW
     - 13.842 mW (-4.6%)
   * - Hold and shift-hold cells at global route
     - 1,540 and 567
     - 1,514 and 572
   * - Setup at global route, WNS and TNS
     - -0.240, -0.877 ns
     - -0.230, -0.284 ns

The estimate reads 14.6 mW where sign-off read 9.01 for run J, so only its difference is used:
about 0.4 mW less at sign-off if it scales. The release candidate takes C1's tree.

Trial D0 (run P's global route detailed-routed without decap cells, to see whether the decap
fill lengthens the clock routes) was stopped before its power check to free the cores for the
release runs; the decap's effect on routed wire was not measured.

Runs R1 and R2
--------------

Runs R1 and R2 ran ``make signoff`` of a939cca (C1's tree) from empty ``build/`` folders side by
side at eight threads. Both ended SIGNOFF PASS (28 checks passed), with equal databases from the
tree stage on. Global route gave C1's figures (1,514 hold and 572 shift-hold cells). But the
insertion-delay check put the latest register at 2.586 ns, over the release target of 2.55 ns
(run P: 2.486 ns), and the release-target check failed on it. Eight registers lay over 2.55 ns,
all on one leaf of ``u_splat.u_lane_r1c1.u_write2_gate``. Their clock came 0.145 ns later than in
run P: 0.048 ns in the gate buffer and leaf driver, now ``sg13g2_buf_4``, and 0.10 ns in the
first balance delay cell ahead of the gate, whose input slew rose from 0.166 to 0.213 ns because
the lower distribution buffer above it drove six loads (0.267 pF) where it drove four in run P.

Trial E1 took run R1's final-stage database through the ECO rounds again with the latency trim
extended: each tree buffer up to three stages above a register over ``ECO_LATENCY_LIMIT`` may take
the next larger of ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` (before, only
``sg13g2_buf_8`` could become ``sg13g2_buf_16``), and the limit is 2.52 ns (2.66 before). Ten
registers lay over it; three of five swaps gained at least 0.02 ns and stayed (2.593 to 2.521 ns on
the final stage's extraction), and the handed-off layout's latest register came at 2.530 ns (mean
2.241 ns).

Release 1.3: runs R3 and R4
---------------------------

Runs R3 and R4 ran ``make signoff`` of e630f15 from empty ``build/`` folders side by side at eight
threads, with OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8 and signoff 1.6d, and the IHP SG13G2
kit 0.3.0 in ``$PDK_ROOT``. Run R3 is the release run. Both gave trial E1's layout (equal DEF),
and the same DEF and GDS as each other:

::

    groute  cells 44988, of which 1514 hold buffers and 572 delay cells at scan data pins
    eco: 10 registers over 2.52 ns of latency, 3 of 5 buffers above them made one size larger, latest 2.593 to 2.521 ns
    SIGNOFF PASS tdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    clock_latency: slow     2.241   2.035   2.530
    power_ratio: workload    8.709    12.592    5.673    0.016   26.989   45.374   72.363   100.0%
    release_targets: 4 targets missed and pending, 3 met
    make signoff: passed

The release bars, ``signoff run signoff/tdi.toml --release`` from the record commit 1f5d0e7 on
run R3's build, ended ``SIGNOFF PASS tdi: 30 passed; not applicable: frozen, rebuilt, levels,
faults``.

.. list-table::
   :header-rows: 1

   * - File
     - MD5, runs R3 and R4
   * - ``build/flow/eco/tdi.def``
     - 5917ef8e22353f72f5cb0696181a5901
   * - ``build/flow/eco/tdi.gds``
     - 62a6028601dd2abae75ff7bfc32f2628

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run M)
     - Run P (7f565c6)
     - Release 1.3 (run R3)
   * - Compute insertion delay, slow, extracted: latest, mean
     - 2.488, 2.208 ns
     - 2.486, 2.218 ns
     - 2.530, 2.241 ns
   * - Setup at the final stage, before the ECO rounds
     - -0.096 ns
     - -0.501 ns
     - -0.452 ns
   * - Sign-off setup and hold
     - +0.163, +0.039 ns
     - +0.090, +0.055 ns
     - +0.235, +0.058 ns
   * - Hold and shift-hold cells
     - 1,540 and 801
     - 1,540 and 567
     - 1,522 and 572
   * - Clock network power, full load (sign-off; own check)
     - 9.01; 9.204 mW
     - 9.05; 9.255 mW
     - 8.52; 8.709 mW
   * - Standard-cell power, full load (sign-off; own check)
     - 26.84; 27.419 mW
     - 26.95; 27.520 mW
     - 26.41; 26.989 mW
   * - Quarter load and idle, share of full load
     - 38.5%, 0.8%
     - 38.4%, 0.8%
     - 37.8%, 0.9%
   * - Cell area (sign-off), with and without the spare cells
     - 837,184 um2
     - 848,540 and 833,808 um2
     - 846,815 and 832,082 um2
   * - Spare coverage, decap
     - none
     - 147.7 um; 6,146 cells, 200.0 pF
     - 147.7 um; 6,160 cells, 200.0 pF
   * - Static IR drop, worse rail; clock-pin slew, typical
     - 0.065%; 99.9 ps
     - 0.065%; 113.1 ps
     - 0.078%; 99.6 ps

The clock network's sign-off power fell below release 1.2's 8.6 mW target, and the standard cells'
below its 26.5 mW target; the own check, from its gate-level activity, still reads them over
(8.709 and 26.989 mW), so both stay pending with the hold-cell target.

Final-stage setup: run R3's worst final-stage path (-0.452 ns) runs from
``u_splat.u_lane_r0c1.read1_q`` to the enable of ``u_drain.u_clear_gate``, through an
``sg13g2_nand3_1`` that drives 0.14 pF (1.60 ns), the kind of net that ``runs/r14_spares.rst``
(Final-stage setup) describes. The first ECO round meets setup.

Timing views and the clock pins' driver
---------------------------------------

The project's constraints drive every input from an ``sg13g2_buf_4``, the clock pins included, and
``write_timing_model`` counts that driver into every arc from a clock pin. On run R3's database
(trial E1's, equal DEF), each corner's view was written a second time from the same extraction with
the driver on the data inputs alone (``all_inputs -no_clocks``). Against the handed-off views, the
clock-to-output arcs, hold constraints and clock tree paths came out smaller and the setup
constraints larger by 0.020 ns (fast) and 0.057 ns (slow) on ``clk``, and by 0.041 to 0.048 ns
(fast) and 0.138 to 0.160 ns (slow) on ``cfg_clk``; the typical view was not compared. The amounts
stand in ``doc/integration.rst`` for release 1.3's views.

After the release, ``constraints/tdi_shared.sdc`` leaves the clock pins without a driving cell when
``flow/views.tcl`` sets ``::tdi_views_ideal_clock_drive``, and keeps them driven everywhere else.
``flow/views.tcl`` run on run R3's database at the fast corner wrote a view whose arcs equal the
second write above (the files differ only in the supply pins that the stage rewrites). With the
new constraints and the variable unset, sign-off's ``sdc``, ``constrained``, ``exceptions`` and
``slack`` checks on run R3's build passed (``--only``, so SIGNOFF PARTIAL) with run R3's figures:
setup +0.2351 ns, hold +0.058397 ns, 34,198 timed endpoints, 15 exceptions. No release holds the change yet.

