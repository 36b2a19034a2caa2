Clock nets across the bank rows, and the ECO round run twice
=============================================================

This record follows run D3 of ``runs/r08_closure.rst`` (SIGNOFF OPEN on setup, -0.050 ns on one
endpoint, and the project's insertion-delay check at 2.886 ns). It traces both figures to clock
nets that the tree builder drew across a row of banks, records the change to the clock-tree stage
and the second ECO round that followed, the experiment builds that judged them, and run E, the
rebuild of commit 8f3d7c7 from an empty ``build/`` by ``make signoff``.

Cause: clock nets routed round the banks
----------------------------------------

Run D's registers were timed three ways at the slow corner: on the tree stage's placement
estimates, which the tree is balanced on, on a global route of the tree stage's database, and on
the final stage's extraction. The placement estimate came within a few picoseconds of the
extraction up to the tree's third level, and then fell behind on some branches only. On the latest
register of the extracted tree, ``u_weight.g_lane[2].addr_q[2]`` (arrival at each driver's load,
ns, without the 5% late derate):

.. list-table::
   :header-rows: 1

   * - Driver
     - Loads
     - Farthest load (um)
     - Estimated
     - Extracted
   * - ``clkbuf_2_3_0_core_clk``
     - 2
     - 224
     - 1.184
     - 1.259
   * - ``clkbuf_3_6_0_core_clk``
     - 2
     - 268
     - 1.352
     - 1.532
   * - ``clkbuf_4_13_0_core_clk``
     - 5
     - 253
     - 1.579
     - 1.890
   * - ``clkbuf_5_26__f_core_clk``
     - 2
     - 131
     - 1.749
     - 2.096
   * - ``clkbuf_0_u_weight.g_lane[2].lane_clk``
     - 5
     - 199
     - 2.189
     - 2.573
   * - ``clock_spread_1`` (leaf)
     - 2
     - 191
     - 2.360
     - 2.898

Two stages, ``clkbuf_3_6_0_core_clk`` and ``clkbuf_4_13_0_core_clk``, lost 0.25 ns between them.
The first drives from (1196, 907) two loads at (928, 907) and (1041, 760); the lane (1, 0) sum bank
spans x 766.6 to 1469.4 and y 767.3 to 904.3 um, between them. The net was routed 908 um long for
415 um between its pins (Metal5 710 um, Metal4 122, Metal3 38, Metal2 38), round the left end of
the bank (its wire reaches x = 747 um). The banks block Metal1 to Metal4, and Metal5 over them
carries their supply straps, so a wire between the logic strips above and below a bank row passes
left of the banks, through the 30 um gap between the two bank columns, or right of them. The tree
builder and the placement estimate see neither. The same held for the last setup miss, whose
launching register sat behind ``clkbuf_3_6_0_core_clk`` at 2.86 ns against 2.28 ns for its capture.

A global route of the tree stage's database as an estimate for balancing was tried and dropped:
its arrivals averaged 0.25 ns over the extraction, with a correlation of 0.26 against it (0.44 for
the placement estimate).

Change (commit 8f3d7c7)
-----------------------

* The tree stage measures wire with the detour beside the bank rows (``bank_distance``), moves
  each tree buffer to the side of a bank row where its wires are shortest, splits leaf groups by
  the strip between bank rows, counts a leaf with a register across a row as a slow leaf, and
  moves every dummy load that the builder left across a row beside its driver. It reports the
  clock nets that are left with a load across a row.
* The ECO round runs twice, as stages ``eco1`` (on the final stage) and ``eco`` (on ``eco1``), each
  timed on the extraction of the database that it opens; the second passes a database with no
  miss through unchanged. Run D3's -0.050 ns came from the reroute of the first round's nets,
  which only a round that times them can see.

Experiment builds
-----------------

Each started from run D's placement. X1 has the tree change without the dummy-load move and the
ECO change; X3 tried giving the buffers on the way to the latest registers ``sg13g2_buf_16``.

.. list-table::
   :header-rows: 1

   * - Build
     - Clock nets with a load across a bank row (loads)
     - Latency at the tree stage, mean, least, most (ns)
     - Setup at global route, final, after ``eco1``, after ``eco`` (ns)
     - Extracted latency, mean and most (ns), registers over 2.7 ns
   * - run D
     - not counted
     - 2.340, 2.147, 2.523
     - -0.289, -0.307, -, -
     - 2.475 and 2.898 (final), 260
   * - X1
     - 78 after the builder, 38 at the end
     - 2.361, 2.200, 2.547
     - -0.610, -0.741, +0.142, +0.206
     - 2.470 and 2.929 (after ``eco``), 104
   * - X3 (buffers strengthened, 4 threads)
     - 27 at the end
     - 2.365, 2.205, 2.558
     - not routed
     - -

In X1 the upper tree's extracted arrivals came within 0.06 ns of the estimate (they had been up to
0.35 ns late in run D). One group stood out at 2.929 ns, ``u_drain.first_clk``: its leaf above the
lane (1, 0) banks kept the builder's dummy load ``clkload221`` below them, which took the leaf's
wire through the gap between the bank columns. The dummy-load move of commit 8f3d7c7 answers it.
Two more groups, at 2.865 and 2.846 ns, sit behind the buffers that the first ECO round put one
stage deeper at slow clock pins. In X3, ``sg13g2_buf_16`` on the way to the latest registers made
the latest sink later (2.557 to 2.567 ns) by loading the stage above; it is not in the flow.
Global-route slack reads worse than the extraction here, because that estimate puts 0.2 to 0.4 ns
more on the upper tree's long nets.

Run D4: the rebuild of release 1.0's commit
-------------------------------------------

``make signoff`` from an empty ``build/`` at commit c028f5f (8 threads, worktree of its own) rebuilt
run D3 to the figure: SIGNOFF OPEN, 27 passed, open: slack, with setup -0.050465 ns on
``u_splat.u_lane_r1c0.sum_addend_q[0]`` to ``sum_newer_q[29]``, and ``runs/signoff.csv`` written
again with the same figures. The project's insertion-delay check read 2.475, 2.293 and 2.886 ns
(mean, least, most) at the slow corner, as on D3. This is the clean record of release 1.0's layout.

Run E: the rebuild of commit 8f3d7c7
------------------------------------

``make signoff`` from an empty ``build/`` (8 threads). Before its sign-off step the checkout moved to
commit ce7c38a, which differs from 8f3d7c7 only in ``signoff/pending`` (the setup row taken off,
since its ECO rounds had met setup).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ns)
     - Hold WNS, slow and fast (ns)
     - Notes
   * - tree
     - +0.040, 0
     - +0.151, +0.036
     - latency 2.360, 2.200 to 2.547 ns; 27 clock nets (55 loads) across a bank row at the end
   * - global route
     - -0.185, -0.759
     - +0.364, +0.142
     - no overflow; 1,719 hold and 1,701 scan delay cells (53,002 um2); run D: -0.289, -2.580
   * - final (extracted)
     - -0.397, -4.150
     - +0.095, +0.032
     - latency 2.472 mean, 2.755 most, 77 registers over 2.7 ns (run D: 2.898, 260)
   * - ``eco1``
     - +0.102
     - +0.092, +0.031
     - 355 nets routed again; three registers behind two leaves buffered a stage deeper
   * - ``eco``
     - +0.103
     - +0.093, +0.031
     - 50 nets routed again; one slew violation left (below)

Its whole sign-off: SIGNOFF FAIL, 27 passed, failed: electrical. Setup passed at +0.103 ns and
hold at +0.036 ns. The one failure::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_splat.u_lane_r1c0.u_sum.u_macro/B_DIN[2] 0.6161 ns (at most 0.5952)

The bank input is driven by an ``sg13g2_buf_1``; the ECO round resized only drivers of slews over
ECO_MAX_SLEW (2.13 ns). Commit 91d8f02 resizes the driver of every pin over its own limit; on run
E's ECO database that took the pin to 0.319 ns with no other slew violation left. The project's
insertion-delay check on run E read 2.473, 2.308 and 2.921 ns at the slow corner: the three
registers that the first ECO round buffered a stage deeper, for clock-pin slew, are the latest
(``u_splat.u_lane_r1c1.weight_addend_q[3]``); without them the final stage's latest was 2.755 ns.

Strengthening the late branches in the ECO round (X4, dropped)
--------------------------------------------------------------

Commit ad48d3d tried, in the ECO round, ``sg13g2_buf_16`` for each ``sg13g2_buf_8`` up to three
stages above every register over 2.55 ns, keeping a swap only where those registers came earlier
on the extracted wires. On run E's final database it kept 324 of 439 swaps and brought the latest
register from 2.755 to 2.645 ns before the reroute. Legalizing the larger cells sent 3,822 nets
back to the router; the first round then read setup -0.912 ns (an ``sg13g2_o21ai_1`` on a rerouted
0.20 pF net), fast hold -0.073 ns, the latest register at 2.871 ns and 17 clock pins over
ECO_CLOCK_SLEW. The second round swapped 290 more buffers without moving the latest register and
sent 4,354 nets to the router. The change diverges and was taken out (commit 91d8f02).

Run F: the rebuild of commit 91d8f02, handed off
------------------------------------------------

``make signoff`` from an empty ``build/`` at commit 91d8f02 (8 threads). Its stages up to the final
one equal run E's to the figure (the commits between change only the ECO round). The first ECO round
also resized the ``sg13g2_buf_1`` ahead of the bank input that failed on run E.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS, slow and fast (ns)
   * - final (extracted)
     - -0.397 (TNS -4.150)
     - +0.095, +0.032
   * - ``eco1`` (359 nets routed again)
     - +0.137
     - +0.095, +0.032
   * - ``eco`` (nothing to repair, passed through)
     - +0.137
     - +0.095, +0.032
   * - sign-off, both modes, every corner
     - +0.137
     - +0.036 (least)

Its whole sign-off, recorded in ``runs/signoff.csv``::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 1743 s
    SIGNOFF PASS tdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock, frozen, rebuilt, levels, faults and record are not applicable there because the rebuild's
checkout had no locked limits beside it. The release bars, run afterwards from the project's own
checkout on run F's build (``signoff run signoff/tdi.toml --release``), read::

    PASS  lock         2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tdi: 30 passed; not applicable: frozen, rebuilt, levels, faults
 Figures of the run: cell area 867,485 um2, power 72.68 mW on
sign-off's workload, static IR drop 0.069% (0.83 mV) on VDD and 0.060% (0.72 mV) on VSS, clock-pin
slew 109.9 ps at most at the typical corner, port-register skew 0.173 ns, wire 2,757 mm.

The project's own checks on run F: four-state reset, scan shift (six chains of 1,151 and 1,152
flip-flops, one lockup latch), gate coverage (99.7% gated, 96.6% behind a local gate), clock review
and view read-back pass. The insertion-delay check fails::

    clock_latency: slow     2.473   2.307   2.920   0.613     3.066
    clock_latency: typ      1.555   1.443   1.866   0.422     1.959
    clock_latency: fast     1.029   0.945   1.262   0.317     1.325
    clock_latency: slow-corner maximum 2.920 ns at u_splat.u_lane_r1c1.weight_addend_q[3]$_DFF_P_/CLK, limit 2.700 ns

On the latest register the slow-corner arrival builds up as port buffer 0.16 ns, root gate 0.20 ns,
trunk 0.35 ns, six tree levels 1.06 ns, local gate 0.15 ns, one delay cell 0.13 ns, two leaf levels
0.68 ns, and 0.19 ns in the buffer that the first ECO round added beside it for clock-pin slew.

Strengthening the few buffers that gain most (X5)
-------------------------------------------------

Build X5 ran the ECO round of commit 10404cf on run F's final database (8 threads): tree buffers up
to three stages above each register over 2.66 ns are tried as ``sg13g2_buf_16``, a swap stays only
where those registers come 0.02 ns earlier on the extracted wires, only the first round swaps, and a
leaf with slow clock pins and no sibling with room is first made stronger before it gets a stage
more. It kept 19 of 47 swaps (latest register 2.755 to 2.705 ns before the reroute) and left no
clock pin over ECO_CLOCK_SLEW. After the reroute of 765 nets the round read setup +0.115 ns and hold
+0.087 and +0.031 ns, and the second round found nothing to repair. ``scripts/clock_latency.tcl``
on its views::

    clock_latency: slow     2.471   2.299   2.699   0.401     2.834
    clock_latency: typ      1.554   1.441   1.700   0.259     1.785
    clock_latency: fast     1.029   0.944   1.152   0.208     1.210
    clock_latency: slow-corner maximum 2.699 ns at u_regs.g_slot[3].sin_q[17]$_DFF_PN0_/CLK, limit 2.700 ns

That is within the limit by 1 ps, not at the 2.55 ns aim. X5 is not a clean rebuild and had no
sign-off run; run G is the clean rebuild of commit 10404cf.

Run G: the rebuild of commit 10404cf, handed off
------------------------------------------------

``make signoff`` from an empty ``build/`` at commit 10404cf (8 threads). Its stages up to the final
one equal run F's, and its first ECO round equals X5's: the DEF, the hand-off netlist and the slow
SPEF of run G are identical to X5's (compared file by file, the SPEF's date line aside).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS, slow and fast (ns)
   * - final (extracted)
     - -0.397 (TNS -4.150)
     - +0.095, +0.032
   * - ``eco1`` (19 tree buffers strengthened, 765 nets routed again)
     - +0.115
     - +0.087, +0.031
   * - ``eco`` (nothing to repair, passed through)
     - +0.115
     - +0.087, +0.031
   * - sign-off, both modes, every corner
     - +0.115
     - +0.035 (least)

Its whole sign-off, recorded in ``runs/signoff.csv``::

    SIGNOFF PASS tdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures of the run: cell area 867,880 um2, power 72.72 mW on sign-off's workload, static IR
drop 0.069% (0.83 mV) on VDD and 0.062% (0.74 mV) on VSS,
clock-pin slew 143.9 ps at most at the typical corner, port-register skew 0.170 ns.

The project's own checks ran on X5's database, which is run G's (above), and all pass: four-state
reset, scan shift (six chains of 1,151 and 1,152 flip-flops, one lockup latch), gate coverage (99.7%
gated, 96.6% behind a local gate), clock review, view read-back, the floorplan check, the power
ratios (quarter load 36.6%, idle 0.9%) and the insertion delay::

    clock_latency: slow     2.471   2.299   2.699   0.401     2.834
    clock_latency: typ      1.554   1.441   1.700   0.259     1.785
    clock_latency: fast     1.029   0.944   1.152   0.208     1.210
    clock_latency: slow-corner maximum 2.699 ns at u_regs.g_slot[3].sin_q[17]$_DFF_PN0_/CLK, limit 2.700 ns
    clock_latency: PASS

Run G's own ``make signoff`` ran the same checks on its own build after its sign-off step: four-state
reset, scan shift, gate coverage, clock review, view read-back, the insertion delay (2.699 ns), the
power ratios (quarter load 36.6%, idle 0.9%, the same figures as X5's) and the floorplan check all
passed, and the run ended ``make signoff: passed``. The release bars, run from the project's own checkout on run G's build::

    PASS  drc          3 of 3 items passed, 795 s
    SIGNOFF PASS tdi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The insertion delay meets its limit by 1 ps, not at the 2.55 ns that the review aimed at. On the
latest register the slow-corner arrival builds up as port buffer 0.16 ns, root gate 0.20 ns, trunk
and the slot gate's tap 0.37 ns, slot gate 0.23 ns, slot tree 0.50 ns, word gate 0.18 ns, two delay
cells 0.51 ns and two leaf levels 0.57 ns.
