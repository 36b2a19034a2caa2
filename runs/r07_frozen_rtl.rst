RTL freeze and the first sign-off runs on it
============================================

The RTL is frozen at commit 931cd09. Its last changes gate the pixel pin registers on an
accepted beat, the splat lanes' select copies on the read-data and accumulate cycles, and the
registered status bits on the request capture, because the quarter-load power of the first
routed layout stood at 41.7% of full load (``runs/r06_first_signoff.rst``). A gate over the whole
drain was tried as well and left out: it failed the ``stalls`` run of the testbench
(``s_axis_tready`` high 47 cycles before the clear pass after the compute reset ended). On the
frozen RTL the bench passes 15 of 15 items, coverage is 99.66% of lines and 99.01% of branches,
and the mutants are caught 29 of 30 and 20 of 20.

The outline at 54% starting utilization, from the floorplan stage on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1939.68 x 1387.26 um (aspect 1.398)
   * - Core
     - 1899.36 x 1349.46 um
   * - Starting utilization
     - 53.92% (766,911 um2 of cells after scan replacement and 615,149 um2 of banks)
   * - Scan flip-flops
     - 6,909

Run A: clock tree tap, antenna repair last
------------------------------------------

The flow of commit dabb44b put the slot registers one gate and one buffer level deeper than the
rest (behind the slot gate and a word gate), and padded every other group toward them::

    clock_latency: slow     2.831   2.672   2.989   0.317     3.138
    clock_latency: slow-corner maximum 2.989 ns at u_regs.g_slot[17].oy_q[6]$_DFF_PN0_/CLK, limit 2.700 ns

Commit 15b908a drives the slot gate from a copy of a tree buffer some levels up (``cts: ...
tapped 4 levels up, its registers from 3.008 to 2.555 ns``). The frozen RTL then reached the
clock tree at 2.163 to 2.504 ns with setup +0.019 ns, and global route at setup -0.613 ns (TNS
-7.83 ns). The global-route stage's own probes placed the loss in the antenna repair, which ran
last: setup was -0.168 ns before it and -0.613 ns after, and the drain net
``u_drain.even_remainder[238]`` had grown from 57 to 192 fF of wire in its reroute. The same
repair with jumpers had stopped an earlier run of the stage with GRT-0232.

Detailed routing ended with no router violation and no antenna violation, and the final stage
at setup -0.492 ns (TNS -5.61 ns), hold +0.154 ns slow and +0.016 ns fast. The whole sign-off
run on it (``signoff run signoff/tdi.toml``, about 24 minutes) gave SIGNOFF FAIL only because
the DRC and LVS rows of the pending list no longer failed::

    OPEN  slack        setup/func/slow_1p08V_125C: -0.4917 ns, u_splat.u_lane_r1c0.read1_q$_DFF_PN0_/Q
                       to u_drain.u_clear_gate.u_cell/GATE; 35 of 14339 endpoints miss, by 5.614 ns in all
    OPEN  clocks       slew/func/typ_1p20V_25C: 216.1 ps (at most 150), u_drain.odd_divisor[262]$_DFF_P_/CLK;
                       14 of 6910 pins over
    OPEN  electrical   2 slew misses (2.546 ns against 2.507) and 3 capacitance misses (306.3 fF against 300)
    FAIL  drc          nothing fails under the pending row tdi:drc: remove the row
    FAIL  lvs          nothing fails under the pending row tdi:lvs: remove the row

The project's own checks on the same layout: four-state reset, scan shift (six chains of 1,151
and 1,152), clock review, insertion delay (2.188 to 2.603 ns, estimated from placement),
power ratios (quarter load 36.7%, idle 0.9%) and the floorplan check passed. The gate coverage
failed at 84.7%: the script stopped at the delay cells that the tree puts ahead of early leaf
groups. With them passed like buffers (commit 6ddcd69) the same netlist reads 99.7% gated and
96.6% behind a local gate.

The 216 ps clock-pin slews sat on leaf nets whose buffer the tree builder had left next to its
parent, up to 340 um from its registers, while the placement estimate of their slew stayed under
the 0.12 ns that ``spread_leaves`` looked for; 328 leaf buffers stood over 80 um from their
registers' centroid.

Run B: antenna repair first, leaf buffers moved, ECO round
----------------------------------------------------------

Commit 7fa930c repairs antennas with diodes alone, ahead of the timing repairs, and commit
adfc6b5 moves every leaf buffer over 80 um from its registers beside them (391 leaf nets, 258
buffer copies). Global route then ended at setup -0.176 ns (TNS -0.286 ns), hold +0.370 ns and
+0.077 ns, no overflow, and 43 antenna violations left to the detailed router, which removed all
but one in three rounds with no router violation. Extracted, the final stage read setup
-0.446 ns (TNS -5.07 ns) on 25 endpoints. The worst paths ran through delay cells of the
global-route hold repair (0.84 ns ahead of ``u_regs.read_data[19]``, 0.86 ns ahead of
``u_ingress.frame_oy[1]``) and through weak cells on long nets.

The ECO round (``make eco``) repairs the routed database on its extraction and routes the nets
that it touched again. Three versions ran on run B's final database:

.. list-table::
   :header-rows: 1

   * - ECO round
     - What it repaired
     - Setup after extraction (ns)
     - Outcome
   * - 6ddcd69, as committed before
     - ``repair_design``, setup with buffering, hold with the global-route margin of 0.15 ns
     - stopped by hand
     - 537 hold buffers where hold was met at +0.033 ns
   * - the same with a hold margin of 0.03 ns
     - ``repair_design``, setup with buffering
     - -0.683
     - a fanout buffer from ``repair_design`` came out on a 0.21 pF net, which the resizer had timed
       without parasitics
   * - 331d7a5
     - resizing only
     - -0.233
     - one endpoint left, ``u_splat.u_lane_r0c0.sum_addend_q[19]``, behind an ``sg13g2_xnor2_1``
       on a 0.19 pF net (2.41 ns slew) that has no stronger size
   * - 1e2b02f
     - resizing, a slew margin of 15% (2.13 ns), and a buffer halfway along a net whose driver
       cannot be resized (10 cells, 148 nets routed again)
     - -0.037
     - handed off

Run C: global-route hold margin of 0.05 ns
------------------------------------------

With a hold margin of 0.05 ns at global route, setup there stood at -0.176 ns with 965 hold
buffers instead of 2,954. Its detailed routing stopped in the first antenna round::

    [INFO GRT-0012] Found 25 antenna violations.
    [ERROR GRT-0183] Net net21034: heap underflow during 3D maze routing.

The same error came with one diode-only iteration, which the router's warning GRT-0121 asks for
after detailed routing, and that form also stopped on run B's global route, which five
iterations with jumpers had routed clean. Commit daffc08 therefore returns to run B's settings,
and run C was not judged after extraction.

Sign-off of the handed-off layout
---------------------------------

The handed-off layout is run B with the ECO round of 1e2b02f (``build/flow/eco``). Its stages up
to the final one ran at 8 threads; the ECO round ran at 6, so a rebuild at the pinned 8 threads
may route its 148 nets differently. ``signoff run signoff/tdi.toml --record`` took about 26
minutes and wrote ``runs/signoff.csv``; with the pending rows that no longer failed (DRC, LVS,
electrical) it was::

    OPEN  slack        setup/func/slow_1p08V_125C: -0.037065 ns (at least 0), u_regs.addr_q[0]$_DFF_P_/Q
                       to u_regs.read_data[19]$_DFF_P_/D; 1 of 14339 endpoints miss, by 0.03707 ns in all
    OPEN  clocks       slew/func/typ_1p20V_25C: 200.74 ps (at most 150), u_weight.g_lane[2].addr_q[2]$_DFF_P_/CLK;
                       4 of 6910 pins over
    PASS  drc          ran 862 KLayout rules (no marker)
    PASS  lvs          compared 142398 instances, 45946 nets and 169 ports
    PASS  electrical, antenna, routing, crossings (both modes), ir (0.059%, 0.71 mV), power (72.75 mW)

A second whole run, with those rows taken off the pending list, ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN tdi (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, rebuilt, levels, faults

The project's own checks on it: four-state reset, scan shift (six chains of 1,151 and 1,152),
gate coverage (99.7% gated, 96.6% behind a local gate), clock review, power ratios and the
floorplan check pass. The insertion-delay check, now on the views' extracted parasitics, fails::

    clock_latency: slow     2.440   2.258   2.867   0.609     3.010
    clock_latency: slow-corner maximum 2.867 ns at u_weight.g_lane[2].addr_q[2]$_DFF_P_/CLK, limit 2.700 ns

That register and the four slow clock pins share one leaf: a copy of a leaf buffer that
``spread_leaves`` placed at the centroid of two registers 196 um apart, and that legalization then
moved 70 um away from the centroid, 150 um from one of them, behind a lane subtree whose root
drives leaves 450 um apart. With placement parasitics the same tree read 2.188 to 2.603 ns in run
A. The power ratios on the handed-off layout:

.. list-table::
   :header-rows: 1

   * - Run of the testbench
     - Standard cells (mW)
     - Of which clock (mW)
     - Against full load
   * - ``workload`` (full load)
     - 29.069
     - 10.741
     - 100%
   * - ``quarter``
     - 10.761
     - 5.076
     - 37.0% (limit 40%)
   * - ``idle``
     - 0.258
     - 0.162
     - 0.9% (limit 15%)

The banks draw 45.37 mW in the workload on this layout. The synthesized netlist of dabb44b read
38.28 mW for them, because its simulation clocked the banks on 84% of the cycles, while the RTL
keeps the root gate open on 99.3% (68,709 of 69,199 cycles, the same for dabb44b and 931cd09);
why that netlist's simulation differed was not found. The static IR drop reads 0.059% here
against 2.00% in ``runs/r06_first_signoff.rst``; the cause of that difference was not examined.

Open from this record: the last setup endpoint, the leaf behind the slow clock pins and the
insertion delay, GRT-0183 in the detailed router's antenna rounds, clock leaf nets over the
library's fanout limit of 8 (up to 17 on ``clkbuf_4_11_0_core_clk``, which sign-off's electrical
check does not flag), and the ECO round's thread count.
