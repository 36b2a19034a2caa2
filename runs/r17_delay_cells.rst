Delay cells taken out above late registers
==========================================

Release 1.4 (run R6) met the specification's insertion delay of 2.7 ns by 11 ps, but missed two of
release 1.3's own targets: its latest compute register came at 2.689 ns against 2.55 ns, and the
own check's standard-cell power at full load at 27.439 mW against release 1.2's 27.424 mW with the
spare and decap leakage (``runs/r16_port_defects.rst``). This record covers the ECO change that
meets both, and run R7, the release run of release 1.5.

Cause
-----

The tree stage balances its branches on placement estimates and pads the early ones with delay
cells. On run R6's layout the path to the latest register, ``u_weight.lane_enable[3]``, passed
three such pads, each ``sg13g2_buf_2``, which the estimate had put on an early branch. Once routed,
the distribution wires of that branch came out long and the branch came late. The capture clock
of a path to that register on the final stage's extraction, at the slow corner (fanout, capacitance
in pF, slew, delay and arrival in ns)::

     4    0.075    0.050    0.153    8.350 ^ clock_upper_22753/X (sg13g2_buf_16)
     1    0.021    0.081    0.142    8.492 ^ clock_delay22767/X (sg13g2_buf_2)
     1    0.322    0.114    0.148    8.640 ^ clock_repeater_22759/X (sg13g2_buf_16)
     4    0.228    0.112    0.377    9.017 ^ clock_middle_22747/X (sg13g2_buf_16)
     2    0.255    0.208    0.227    9.244 ^ clock_lower_22723/X (sg13g2_buf_8)
     1    0.005    0.047    0.278    9.522 ^ clock_delay22877/X (sg13g2_buf_2)
     1    0.007    0.042    0.110    9.631 ^ clock_delay22913/X (sg13g2_buf_2)

The upper buffer stands at y = 510 um and the stand-in at the end of this branch at y = 695 um,
below the lane (1, 0) banks, but ``clock_middle_22747`` stands at y = 982 um above those banks, so
the clock climbs 470 um and comes back down 290 um. The latency trim of the ECO round enlarges buffers up to three stages above a late
register and keeps delay cells as they are, so it reached none of these, and its 33 enlarged
buffers added clock power.

Fix
---

Each ECO round now takes out the tree's delay cells above registers later than
``ECO_LATENCY_LIMIT`` (2.52 ns), from the root down, where no register below a cell then comes
earlier than the clock's earliest register (1e367bd). A cell's gain is its delay in place on the
extraction that the round reads. Its loads join its input net, which is routed again with the
round's other touched nets. The enlarging trim then runs as before on what is still late.

Trial E3 took run R6's final-stage database through both ECO rounds with the change, at eight
threads. The first round took out 7 of the 166 delay cells above registers and enlarged no
buffer::

    eco: 7 of the tree's 166 delay cells taken out, above registers over 2.52 ns, latest 2.767 to 2.531 ns by their delays in place, earliest 2.002 ns
    eco: 0 registers over 2.52 ns of latency, 0 of 0 buffers above them made one size larger, latest 2.502 to 2.502 ns

On the first round's extraction the latest register came at 2.492 ns and the mean at 2.212 ns.
That round left hold at -0.024 ns at the fast corner, because the joined nets are estimated until
they are extracted, and the second round repaired it on 92 nets (setup +0.150 ns, hold +0.052 ns).
On trial E3's build, ``signoff run --only timing,layout,equiv,lvs`` passed its 17 checks,
``scripts/clock_latency.tcl`` gave 2.492 ns, ``scripts/power_ratio`` 27.239 mW of standard-cell
power at full load, and ``scripts/release_targets.tcl`` passed.

Run R7
------

Run R7 ran ``make signoff`` of 1e367bd from an empty ``build/`` at eight threads, with OpenROAD
26Q2, Yosys 0.69+post, KLayout 0.30.8, signoff 1.6d and the IHP SG13G2 kit 0.3.0. Its stages up to
the final one gave run R6's layout again (equal final DEF, e50c54167a39fe9ad2cdbad09d8a853f), and
its ECO rounds gave trial E3's DEF and GDS::

    eco: 7 of the tree's 166 delay cells taken out, above registers over 2.52 ns, latest 2.767 to 2.531 ns by their delays in place, earliest 2.002 ns
    eco: delay cells taken out: clock_delay22767, clock_delay22771, clock_delay22839, clock_delay22829, clock_delay22877, clock_delay22884, clock_delay22888
    eco: 0 of the tree's 159 delay cells taken out, above registers over 2.52 ns, latest 2.492 to 2.492 ns by their delays in place, earliest 2.008 ns
    SIGNOFF PASS tdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    clock_latency: slow     2.212   2.008   2.492   0.484     2.616
    power_ratio: workload    8.852    12.603    5.769    0.016   27.239   45.374   72.613   100.0%
    release_targets: latest compute register, slow corner, extracted                 2.492  target at most 2.55  met
    release_targets: standard-cell power, full load, typical                        27.239  target at most 26.5  missed, pending as cell_power_target, no worse than release 1.2 (27.424)
    release_targets: PASS
    own-checks: passed
    make signoff: passed

.. list-table::
   :header-rows: 1

   * - File
     - MD5, run R7 and trial E3
   * - ``build/flow/eco/tdi.def``
     - 1ad516de01114127ee3a7e2de338e8b7
   * - ``build/flow/eco/tdi.gds``
     - b9fd7dd3f5e57e52ac408944904cfed8

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run R6, cbb885e)
     - Release 1.5 (run R7, 1e367bd)
   * - Delay cells in the clock tree, above registers
     - 166
     - 159
   * - Buffers enlarged by the ECO latency trim
     - 33
     - 0
   * - Compute insertion delay, slow, extracted: earliest, mean, latest
     - 2.001, 2.217, 2.689 ns
     - 2.008, 2.212, 2.492 ns
   * - The same, typical and fast corners: latest
     - 1.735, 1.199 ns
     - 1.621, 1.129 ns
   * - Sign-off setup and hold
     - +0.272, +0.031 ns
     - +0.150, +0.050 ns
   * - Hold and shift-hold cells
     - 1,639 and 498
     - 1,645 and 498
   * - Clock network power, full load (sign-off; own check)
     - 8.88; 9.072 mW
     - 8.66; 8.852 mW
   * - Standard-cell power, full load (sign-off; own check)
     - 26.86; 27.439 mW
     - 26.66; 27.239 mW
   * - Quarter load and idle, share of full load
     - 38.9%, 0.9%
     - 38.7%, 0.9%
   * - Cell area (sign-off)
     - 843,068 um2
     - 842,631 um2
   * - Static IR drop, worse rail (sign-off)
     - 0.074% (0.89 mV)
     - 0.097% (1.17 mV)
   * - Clock-pin slew, typical
     - 103.5 ps
     - 103.5 ps

The worst drop point of ``VDD`` stays where it was in run R6, at the repair buffer ``place16469``
(1230, 1187) um, and deepens from 0.89 to 1.17 mV (1.26 mV with TopMetal2 straps 200 um apart), while the mean drop is unchanged (0.088 mV). Its cause was not traced.
Setup slack fell from +0.272 to +0.150 ns, since the registers under the removed cells are clocked
earlier by their delays, and stays positive at every corner in both modes.

Final-stage setup
-----------------

The final stage, before the ECO rounds, reads -0.488 ns of setup, the same in runs R6 and R7, whose
stages up to it are equal. The worst path is the kind that ``runs/r14_spares.rst`` (Final-stage
setup) traced on run P: the register read decode from ``u_regs.addr_q[6]`` to
``u_regs.read_data[4]``, whose nets the global-route estimate put short. Three drive-1 cells take
2.71 ns of its 7.34 ns::

     2    0.07    0.86    0.85    5.35 ^ _51953_/Y (sg13g2_nor2_1)
     5    0.09    0.55    0.70    6.05 ^ place16871/X (sg13g2_buf_1)
     7    0.20    1.25    1.16    7.20 ^ place16870/X (sg13g2_buf_1)

The first ECO round resizes such drivers (22 cells in run R7) and meets setup.

Not run: the clear written just before a short compute reset, reads swept around short reset
pulses, and the register port at clock ratios other than the rated one, as in release 1.4. The
joined nets' new routes were judged only by the second round's extraction and sign-off, not
compared wire by wire with the removed cells' routes.
