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

Against trial M0 (release 1.2's flow at global route, ``runs/r14_spares.rst``), run P's clock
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
