Port defects mended and a new layout at the locked outline
==========================================================

Three defects of the RTL were seen at the ports with input that the documents allow. Each is mended
at its cause (ab9de0f), each has a bench case that failed before the mend (cbb885e), and the
layout was built again from the mended RTL at the outline fixed at RTL freeze.

The defects
-----------

A write served twice across a short compute reset. The configuration side saw ``rst_n`` only by
sampling it at ``cfg_clk`` edges. A pulse with no ``cfg_clk`` edge inside it left the request level
up, and after release the compute side took the still-raised request again and performed a write
that ``reg_ack`` had already reported as undone by the reset. ``rst_n`` now clears two catch
flip-flops on ``cfg_clk`` (``u_reg_port.u_compute_reset_catch``) ahead of the old synchronizer, so
that every compute reset withdraws an unacknowledged request, and the compute side takes no request
after its own reset until it has seen the request level low. The bench sweep in ``compute_reset``
(98 writes, ``rst_n`` pulled 44 to 92 ns after ``reg_req`` rises, 3 to 260 ns long) failed 19
trials before the mend::

    register 005 (written, then rst_n low 74 ns after reg_req rose, for 12 ns) reads 7740daed, expected 00000000
    register 100 (written, then rst_n low 72 ns after reg_req rose, for 12 ns) reads 00000001, expected 00000000

and none after it (``PROGRESS reset pulses around writes done: 36 acknowledged before the reset, 62
served again``).

A restarting frame held by enable = 0. The ingress required enable when a header reached the head
of its beat queue, not when the header was accepted at the pins. A restarting header waits there for
its clear pass, so an enable = 0 written during that pass stalled the frame after three pixel
beats. Headers are accepted only while enable is 1, so the start no longer looks at enable. Before
the mend all seven ``framing`` trials gave ``restarting frame stopped after 3 of its 512 pixel beats
while enable is 0``.

Ready dropped without a beat. The ingress used ``s_axis_tready`` where it meant a beat accepted at
that edge, so ready fell every other cycle while no beat was offered, and a header offered in a low
cycle waited one cycle. Before the mend the new ``quarter`` case saw 4 of 8 headers accepted late
and the ready monitor failed 1,833 times over the quarter load. The sequencer's comment now gives
the ready window as it is (up to the 17th edge after the last offered beat), and the documents
were corrected to that figure.

Synthesis and the outline
-------------------------

The mended RTL maps to 39,002 cells and 756,070 um2 after scan replacement, against 39,433 cells
and 766,911 um2 for the RTL before the mend with the same tools (commit f7b84a4 synthesized again
on this machine gave the latter to the um2). The floorplan sized the core from the cell area at 54%,
so it drew a die of 1932.00 x 1379.70 um, off the locked outline, and that run was stopped at global
placement. The die is now the setting ``DIE_OUTLINE`` (18a5256), the outline sized at RTL freeze.
At that outline the mended RTL gives 53.50% starting utilization, 0.002 points outside the band of
54 +/- 0.5 that ``scripts/check_floorplan.tcl`` holds, and the miss stands in ``signoff/pending`` as
``floorplan_utilization``.

Runs R5 and R6
--------------

Run R5 ran ``make signoff`` of 18a5256 (the mended RTL, the outline as a setting, the bench before
its new cases) from an empty ``build/`` at eight threads. Its first start, at ab9de0f, was stopped
at global placement for the die above. A first start of run R6 was stopped in detailed routing to
free the cores for trial E2 below, and run R6 then ran ``make signoff`` of cbb885e (the same flow
inputs, with the new bench cases) from an empty ``build/``, with OpenROAD 26Q2, Yosys 0.69+post,
KLayout 0.30.8, signoff 1.6d and the IHP SG13G2 kit 0.3.0. Run R6 is the release run::

    groute  cells 44749, of which 1630 hold buffers and 498 delay cells at scan data pins
    final   slow setup WNS -0.488 ns, fast hold WNS -0.016 ns
    eco: 115 registers over 2.52 ns of latency, 33 of 42 buffers above them made one size larger, latest 2.767 to 2.705 ns
    SIGNOFF PASS tdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    clock_latency: slow     2.217   2.001   2.689   0.688     2.824
    power_ratio: workload    9.072    12.598    5.753    0.016   27.439   45.374   72.813   100.0%
    release_targets: latest compute register, slow corner, extracted   2.689  target at most 2.55  MISSED, not in the pending list
    release_targets: standard-cell power, full load, typical          27.439  target at most 26.5  MISSED, pending as cell_power_target, and worse than release 1.2 (27.424)
    own-checks: failed: release_targets

Runs R5 and R6 gave the same layout:

.. list-table::
   :header-rows: 1

   * - File
     - MD5, runs R5 and R6
   * - ``build/flow/eco/tdi.def``
     - 5224320922f180fc64d66987374f6ab1
   * - ``build/flow/eco/tdi.gds``
     - 96d8b9411d4a8c3718958a886fb8ce34

The release bars, ``signoff run signoff/tdi.toml --release`` from the record commit d8108fd on run
R6's build, ended ``SIGNOFF PASS tdi: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

Every figure of sign-off and of the own checks but the release targets is within its limit. The
insertion delay meets the specification's 2.7 ns by 11 ps. Two of release 1.3's own targets are
missed and worse than release 1.2:

* The latest register, 2.689 ns against 2.55 ns (release 1.2: 2.488 ns, release 1.3: 2.530 ns). The
  tree stage estimated at most 2.351 ns. After routing, 115 registers came over 2.52 ns. The 78
  latest (late arrival over 2.62 ns with the derate) lie under 13 leaves and include
  ``u_weight.lane_enable[0:3]``, lane control registers and one bank clock pin. Their path runs through distribution buffers that drive long wires: ``clock_repeater_22759``
  (``sg13g2_buf_16``, 0.313 pF), ``clock_middle_22747`` (``sg13g2_buf_16``, 0.224 pF, 0.362 ns) and
  ``clock_lower_22723`` (``sg13g2_buf_8``, 0.252 pF, output slew 0.205 ns), whose slew slows the two
  balance delay cells below it (0.275 ns in the first). The ECO's latency trim looks only three
  stages above a register and keeps delay cells at their size, so it reached none of these.
* The own check's standard-cell power at full load, 27.439 mW against release 1.2's 27.419 mW with
  0.005 mW of spare and decap leakage allowed: the clock network takes 9.072 mW against release
  1.3's 8.709 mW, on the new tree.

Trial E2 took run R5's final-stage database through the ECO rounds with the latency trim looking
up to eight stages above a late register and letting the ``sg13g2_buf_2`` balance cells take the next
size. 41 of 61 swaps held, and the latest register came from 2.767 to 2.616 ns on the ECO's own
extraction (2.705 ns in run R5), with setup +0.198 ns and hold +0.020 ns after the second round.
It would still miss 2.55 ns, and its clock power was not measured; its build was lost when a views
run on it restarted detailed routing, so it has no sign-off figures. A second trial with the
trim's limit at 2.45 ns was stopped before its first round ended. Neither is in the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run R3, e630f15)
     - Release 1.4 (run R6, cbb885e)
   * - Synthesized cells, cell area after scan replacement
     - 39,433, 766,911 um2
     - 39,002, 756,070 um2
   * - Flip-flops, scan chains
     - 6,909, 1,151 and 1,152
     - 6,914, 1,152 and 1,153
   * - Starting utilization at the locked outline
     - 53.92%
     - 53.50%
   * - Setup at the final stage, before the ECO rounds
     - -0.452 ns
     - -0.488 ns
   * - Sign-off setup and hold
     - +0.235, +0.058 ns
     - +0.272, +0.031 ns
   * - Compute insertion delay, slow, extracted: latest, mean
     - 2.530, 2.241 ns
     - 2.689, 2.217 ns
   * - Hold and shift-hold cells
     - 1,522 and 572
     - 1,639 and 498
   * - Clock network power, full load (sign-off; own check)
     - 8.52; 8.709 mW
     - 8.88; 9.072 mW
   * - Standard-cell power, full load (sign-off; own check)
     - 26.41; 26.989 mW
     - 26.86; 27.439 mW
   * - Quarter load and idle, share of full load
     - 37.8%, 0.9%
     - 38.9%, 0.9%
   * - Cell area (sign-off)
     - 846,815 um2
     - 843,068 um2
   * - Static IR drop, worse rail
     - 0.078%
     - 0.074%
   * - Clock-pin slew, typical
     - 99.6 ps
     - 103.5 ps

Not run: the clear written just before a short compute reset (its repetition is hidden at the ports
by the reset's own clear pass), reads swept around short reset pulses, and the register port at
clock ratios other than the rated one. The final-stage setup miss was not traced again on this
layout.
