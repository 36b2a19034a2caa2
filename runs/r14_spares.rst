Spare groups and decap fill
===========================

Release 1.3 adds the spare groups and the decap fill of the specification's Spare cells and
engineering changes section to the base layers. Run N was the first ``make signoff`` with them,
built in a checkout that then held 9e26659 with the review's changes to the plan, with the groups
fixed before global placement. Trials S1 to S3 tried the scan order from run N's placement, and
trial A fixed the groups after global placement. Trials M0 and B compared the tree with release
1.2's flow. Runs P and Q then built 7f565c6 from empty
``build/`` folders in two checkouts, side by side at eight threads each.

Spare groups and decap
----------------------

The global placement stage of run N reported::

    spares: group c4_r6 falls on another group and is dropped
    spares: group c5_r6 falls on another group and is dropped
    spares: group c6_r6 falls on another group and is dropped
    spares: group c7_r6 falls on another group and is dropped
    spares: group c8_r6 falls on another group and is dropped
    spares: 58 groups of 16 cells, 67.2 um wide

and the detailed routing stage, before its first route::

    droute: 6035 decap cells, 72240 um2, 200.0 pF

In run P the groups are the same and the decap fill differs with the placement::

    droute: 6146 decap cells, 72431 um2, 200.0 pF
    spare_coverage: 58 groups, 0 without the full mix
    spare_coverage: cells by kind: flop 116, buf4 58, inv 116, nand2 58, nor2 58, xor2 58, aoi21 58, oai21 58, mux2 58, tielo 232, tiehi 58
    spare_coverage: largest distance from a logic cell to a group holding each kind 147.7 um (limit 150.0 um)
    spare_coverage: PASS

The coverage check fails on run P's database with group ``c1_r1`` removed
(``make spare-coverage-case``, ``tests/cases/spare_coverage/remove_group.tcl``)::

    remove_group: removed 16 cells of group c1_r1
    spare_coverage: largest distance from a logic cell to a group holding each kind 190.2 um (limit 150.0 um)
    spare_coverage: FAIL
    spare-coverage-case: the check failed, as it must

``scripts/decap_capacitance`` gives 17.9 fF for ``sg13g2_decap_4`` and 35.5 fF for
``sg13g2_decap_8``, and fails on a cell that the kit's netlist does not hold
(``decap_capacitance: sg13g2_nocell is not in .../sg13g2_stdcell.spice``).
Sign-off took the spare cells without an entry in ``signoff/tdi.toml``: ``structure`` and
``constrained`` passed with the tie-held inputs, open outputs and tie-clocked flip-flops, and
``equiv`` and ``rtl`` passed with the spare cells beside the logic. No allowance was added.

Final-stage setup
-----------------

The final stage of run P read -0.501 ns of setup on extraction, against -0.096 ns in release 1.2
(run N read -0.470 ns). The ECO rounds then met setup at +0.090 ns, so the handed-off layout is not
affected. The worst paths each had one net that a weak driver took round a bank row, which the
global-route estimate did not show:

* ``u_splat.u_lane_r1c0.sum_newer_q[19]``: the read-data register ``u_splat.u_lane_r1c0.sum_data[2]``
  at (967, 748) um drives an adder input at (982, 911) um, in the channel above the lane's banks, and
  the next flip-flop of its scan chain there. Its output took 1.20 ns at 0.19 pF.
* ``u_regs.read_data[*]``: the register read decode drives up to 0.18 pF from ``sg13g2_nor2_1`` and
  ``sg13g2_buf_1`` cells (about 1 ns each).

In run N the same kind of net, an adder output of lane (1, 1) taken round its banks to the register
below them (0.21 pF, 1.99 ns), set the worst path. The lanes' logic lies partly on the far side of
its bank row in release 1.2's placement too (lane (1, 1) has 65 registers above its banks), and the
spare groups, the decap fill and the longer scan wire move which nets end up longest. The first ECO
round resizes the drivers of such nets. Keeping each lane's registers in its own channel would
remove the cause, and was not tried in this release.

Scan order and shift-hold cells
-------------------------------

Run N left 1,506 hold and 906 shift-hold cells at global route, against 1,539 and 801 in release
1.2, so the hold cells would have come out above release 1.2's 2,341. Each trial ran the tree
stage and global route from run N's placed database at five threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Scan link cost
     - Scan wire (m)
     - Hold, shift-hold cells at global route
     - Setup at global route (ns)
   * - run N
     - 100 um for a pair on two local gates
     - 0.179
     - 1,506 and 906
     - -0.345
   * - S1
     - as run N, but a pair whose capture clock came 0.02 ns before its launch clock at the fast
       corner cost as a pair under one gate
     - 0.180
     - 1,441 and 1,066
     - -0.377
   * - S2
     - 25 um for any pair on two leaves unless the capture clock came over 0.03 ns after the launch
       clock, then 100 um
     - 0.138
     - 1,572 and 1,407
     - -0.347
   * - S3
     - 250 um for a pair on two local gates
     - 0.263
     - 1,491 and 558
     - -0.619

The fast-corner latencies that S1 and S2 read at the tree stage did not predict which hops need
a shift-hold cell after global route: both cost functions made more hops between gates and more
shift-hold cells. S3 put more consecutive flip-flops on one leaf and cut the shift-hold cells by
38%, for twice the scan wire on chains 0 to 3. Its worst setup path at global route,
``u_drain.g_stage[2].u_stage.even_remainder[1]`` (-0.62 ns), carries a longer scan wire on the
launching register's output. The release takes S3's cost.

Groups after global placement
-----------------------------

Run N's tree came out later than release 1.2's everywhere (mean 2.405 ns and latest register
2.694 ns at the slow corner, extracted, against 2.208 and 2.488), and sign-off's goal on the mean
failed. With the groups fixed before global placement, every cell had moved, and the tree built
on that placement read a mean of 2.306 ns at the tree stage. Trial A fixed the groups after global
placement, which at eight threads is release 1.2's placement. Its tree stage read::

    clk     slow latency mean  2.201 ns,  2.006 to  2.344 over 6778 registers

and runs P and Q took that flow.

Runs P and Q
------------

Both ran ``make signoff`` of 7f565c6 from an empty ``build/`` at eight threads each, side by side,
and ended::

    SIGNOFF PASS tdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own-checks: failed: release_targets
    make signoff: failed: own-checks

Every other own check passed. The release-target check failed on the two power targets that stand
in the pending list, because it holds them no worse than release 1.2::

    release_targets: clock network power, full load, typical                         9.255  target at most 8.6  MISSED, pending as clock_power_target, and worse than release 1.2 (9.204)
    release_targets: standard-cell power, full load, typical                        27.520  target at most 26.5  MISSED, pending as cell_power_target, and worse than release 1.2 (27.424)
    release_targets: hold and shift-hold delay cells in the handed-off layout         2107  target at most 1000  missed, pending as hold_cell_target, no worse than release 1.2 (2341)
    release_targets: setup at the final stage, before the ECO rounds                -0.501  target at least -0.10  missed, cause in runs/r14_spares.rst (Final-stage setup)
    release_targets: cell area without spare and decap cells, um2                   833808  target at most 845556  met
    release_targets: decap capacitance, typical, pF                                  200.0  target at least 199.9  met
    release_targets: FAIL

Release 1.3 is therefore not named from these runs.

Their placed databases, routed DEF and GDS are equal::

    91f3d3d08d962b96f9f0ae2d5be41ec8  build-p/flow/place/tdi.odb
    91f3d3d08d962b96f9f0ae2d5be41ec8  build-q/flow/place/tdi.odb
    0ec50860ac7120b612d0d11e0c68bcc7  build-p/flow/eco/tdi.def
    0ec50860ac7120b612d0d11e0c68bcc7  build-q/flow/eco/tdi.def
    4c1664f45f4f7fe9a0cd24d60fefbe27  build-p/flow/eco/tdi.gds
    4c1664f45f4f7fe9a0cd24d60fefbe27  build-q/flow/eco/tdi.gds

The tools were OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8 and signoff 1.6d, with the IHP
SG13G2 kit 0.3.0 in ``$PDK_ROOT``.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M (release 1.2)
     - Run P (release 1.3)
   * - Sign-off setup and hold
     - +0.163, +0.039 ns
     - +0.090, +0.055 ns
   * - Insertion delay, slow, extracted: mean (sign-off), latest register
     - 2.208, 2.488 ns
     - 2.218, 2.486 ns
   * - Setup at the final stage, before the ECO rounds
     - -0.096 ns
     - -0.501 ns (cause above)
   * - Hold and shift-hold cells
     - 1,540 and 801
     - 1,540 and 567
   * - Cell area (sign-off), with the spare cells
     - 837,184 um2
     - 848,540 um2
   * - Cell area without the spare cells
     - 837,184 um2
     - 833,808 um2
   * - Signal wire
     - 2.772 m
     - 2.849 m
   * - Clock network power, full load, typical (sign-off)
     - 9.01 mW
     - 9.05 mW
   * - Standard-cell power, full load, typical (sign-off)
     - 26.84 mW
     - 26.95 mW
   * - Own power check, full load: clock network, standard cells
     - 9.204, 27.419 mW
     - 9.255, 27.520 mW
   * - Quarter load and idle, share of full load
     - 38.5%, 0.8%
     - 38.4%, 0.8%
   * - Static IR drop, worse rail
     - 0.065%
     - 0.065%
   * - Clock-pin slew, typical
     - 99.9 ps
     - 113.1 ps
   * - Spare groups, largest distance to a logic cell
     - none
     - 58, 147.7 um
   * - Decap
     - none
     - 6,146 cells, 72,431 um2, 200.0 pF (estimate), 4.5 uW leakage

Sign-off's clock-network and standard-cell power came out 0.04 and 0.11 mW above release 1.2's,
beyond the spare and decap cells' 0.005 mW of leakage. The own power check splits it the same way:
the clock network rose by 0.051 mW (9.204 to 9.255) and the logic by 0.041 mW, while the registers
stayed within 0.004 mW. The signal wire grew by 77 mm, most of it the longer scan links of the new
order (the six chains' scan wire grew by about 84 mm on run N's placement).

The clock tree is not what changed. Two more trials ran the tree stage from release 1.2's global
placement at eight threads: trial M0 with release 1.2's flow (4d57d3e) and trial B with the groups
placed after detailed placement on places that no register or clock gate takes, the registers and
gates locked while the other cells were legalized round the groups. Counted at the tree stage, the
tree cells on ``clk`` are the same in kind and nearly in number:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Cells named ``clock_*``
     - ``buf_16``, ``buf_8``, ``buf_4``, ``buf_2``, delay cells
     - Slow latency: mean, range
   * - trial M0 (release 1.2's flow)
     - 2,143
     - 248, 1,169, 590, 108, 28
     - 2.201 ns, 2.006 to 2.342 ns
   * - run P
     - 2,142
     - 248, 1,169, 590, 107, 28
     - 2.201 ns, 2.006 to 2.344 ns
   * - trial B
     - 2,141
     - 248, 1,169, 590, 105, 29
     - 2.201 ns, 2.006 to 2.343 ns

So the 0.05 mW of the clock network arise after the tree stage, in the routes of the clock nets,
which share the router with the longer scan links, the spare groups' tie nets and the decap cells.
Trial M0 went on to global route, where it gave release 1.2's figures again (1,539 hold and 801
shift-hold cells, as in runs K and M). Summed over the global-route guides, the 2,326 clock nets of
run P run 855,035 um against 850,668 um for the 2,327 of trial M0 (0.5% more, as the clock
power), and the other nets 4,664,684 um against 4,561,413 um (2.3% more). That was not traced to
single nets. Trial B's flow was not kept, since it builds the same tree.

CI's placement gate
-------------------

The placement gate of CI (``flow/gate.tcl``) failed on run P's placed database, because
``check_setup`` reports the 116 tie-clocked spare flip-flops as unclocked register pins::

    FAIL check_setup: Warning: There are 116 unclocked register/latch pins.
    FAIL check_setup: spare_c0_r0_flop0/CLK

It now counts a spare flip-flop whose clock is held by a tie cell apart, and fails when the
unclocked pins are more than those. On run P's database it passes
(``gate: check_setup done, 1 endpoints bounded by set_max_delay alone, 116 spare flip-flops with
tied clocks``), and with one spare flip-flop's clock disconnected it fails::

    FAIL check_setup: spare_c4_r1_flop0/CLK
    FAIL check_setup: 116 unclocked register pins, of which 115 are spare flip-flops

The floorplan check and the early sign-off passed on run P's placed database.

Not run
-------

Keeping a lane's registers in its own channel, and the cloning of a gate whose registers lie in
several lane channels (T3 of the design review), were not tried. The release bars
(``signoff run --release``) were not run, since no run qualified for a release.
