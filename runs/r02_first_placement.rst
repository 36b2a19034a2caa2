First placements and the pipelining of the long cones
======================================================

The first full placements ran the flow from synthesis to detailed placement on the RTL of commits
5094132 (16 slots) and 1977536 (24 slots), with scan flip-flops swapped in, both corners loaded, 5%
derates and ideal clocks. The bar for this stage is placed setup slack at the slow corner within
about 5% of the period, -0.38 ns.

.. list-table::
   :header-rows: 1

   * - RTL
     - Slow setup WNS / TNS (ns)
     - Slow hold WNS (ns)
     - Placed cells
   * - 1977536, 24 slots
     - -1.434 / -245.4
     - -0.372
     - 36,234
   * - 37227c2 (pipelined, drain operand stage)
     - -0.063 / -0.167
     - -0.398
     - 38,762

The worst endpoints of the first run were all logic depth, not placement::

    u_coord.sin_y_q[20]                           -1.43   frame-setup 18 x 12 product in one cycle
    u_drain.g_stage[3].u_stage.even_remainder[2]  -1.35   two serial subtract-and-select steps a stage
    u_splat.u_lane_r0c0.sum_newer_q[31]           -1.21   select fanout of 48 through three buffers,
                                                          then a 32-bit add mapped as a chain
    u_weight.g_lane[1].weight_q[6]                -1.12   9 x 9 weight product and rounding
    u_splat.u_lane_r0c0.sum_addend_q[19]          -1.10   12 x 9 product in one cycle

The crossing group showed a second fault: the configuration side's held address drove the
compute side's 96-to-1 slot read multiplexer directly, so the crossing path (bounded by one
compute period) missed by 0.87 ns at 16 slots.

The fix was in the RTL (commit 413bd20; the placement in the table is of 37227c2, which adds the drain's operand stage from ``runs/r05_routing.rst``). The frame setup forms its products from radix-4 digits
over three cycles, the divider went to 16 single-bit stages, each select of the accumulate loop is
copied per byte, the loop became one select, a 20-bit add and a carry-chosen increment, and the two
products and the weights were given the two cycles of the SRAM read. The compute side now copies
the request fields on the synchronized request before it decodes them, which makes the crossing a
0.31 ns flop-to-flop path. The sustained run moved from 16,923 to 16,926 cycles a stack.

A second finding came from global routing on the first floorplan: with 5 um between the sum and
weight banks of a lane, 361 routing edges overflowed in that gap and at the mouths of the lane
channels. The gap was widened to 30 um and kept free of cells as a vertical channel, and global
routing then showed no overflow.

Not yet judged by this run: hold (repaired after the clock tree), and timing with a built tree.
