Spare groups and decap fill
===========================

Release 1.3 adds the spare groups and the decap fill of the specification's Spare cells and
engineering changes section to the base layers. Run N was the first ``make signoff`` with them,
built in a checkout that then held 9e26659 with the review's changes to the plan. Trials S1 to S3
then tried the scan order from run N's placement, and runs P and Q built the release commit from
empty ``build/`` folders side by side.

Spare groups and decap
----------------------

The global placement stage reported::

    spares: group c4_r6 falls on another group and is dropped
    spares: group c5_r6 falls on another group and is dropped
    spares: group c6_r6 falls on another group and is dropped
    spares: group c7_r6 falls on another group and is dropped
    spares: group c8_r6 falls on another group and is dropped
    spares: 58 groups of 16 cells, 67.2 um wide

and the detailed routing stage, before its first route::

    droute: 6035 decap cells, 72240 um2, 200.0 pF

Sign-off took the spare cells without an entry in ``signoff/tdi.toml``: ``structure`` and
``constrained`` passed with the tie-held inputs, open outputs and tie-clocked flip-flops, and
``equiv`` and ``rtl`` passed with the spare cells beside the logic. No allowance was added.

Final-stage setup
-----------------

The final stage of run N read -0.470 ns of setup on extraction, against -0.096 ns in release 1.2.
The ECO rounds then met setup at +0.117 ns, so the handed-off layout is not affected. The worst
paths had one long net each:

* ``u_splat.u_lane_r1c1.sum_addend_q[18]``: the adder of lane (1, 1) was placed partly in the
  channel above its banks, and its last ``sg13g2_xnor2_1`` drove 0.21 pF round the banks to the
  register in the channel below (1.99 ns at a slew of 2.61 ns). The placement put 60 registers of
  that lane above its banks and 49 west of them. The spare groups moved every cell of the global
  placement, and this lane came out split across its bank row.
* ``u_regs.read_data[*]``: the register read decode drove 0.18 pF from a ``sg13g2_nor2_1``
  (2.10 ns), which the global-route estimate had not shown.

Both are nets that the ECO round's resizing mends. Keeping each lane's registers in its own
channel would remove the first cause, and was not tried in this release.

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

Not run
-------

Keeping a lane's registers in its own channel, and the cloning of a gate whose registers lie in
several lane channels (T3 of the design review), were not tried.
