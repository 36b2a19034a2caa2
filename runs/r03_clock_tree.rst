Trial and production clock trees
================================

The compute clock must reach every register within 2.7 ns at the slow corner, and the design
budget is 2.4 ns. The trial tree on the first placed database (``make cts-trial``, stock
``clock_tree_synthesis`` with clusters of 8) showed two ways to miss it::

    stock balancing         free branch delayed to about 3.3 ns, gated tree 2.34 to 2.82 ns
    -no_insertion_delay     gated tree 1.47 to 2.49 ns, free branch 0.46 to 0.49 ns,
                            report_clock_skew 2.16 ns

Diagnosis, from the stage delays of the second tree:

* The builder takes each local gate's clock pin as a sink with no delay behind it, so the 172
  flip-flops and the 16 SRAM clock pins behind the root gate alone arrived 0.5 to 0.7 ns before the
  registers behind local gates, and shallow gated subtrees before deep ones.
* The root gate sat 650 um from the tree's root on an unbuffered wire: 0.70 ns with a 0.87 ns
  slew, and 0.49 ns more in the buffer that received it.
* Stock balancing hid both with 163 buf_16 delay buffers in the always-running part of the tree.

The production tree (``flow/cts.tcl``, commit 21d9474) fixes the root gate and the sequencer beside
the ``clk`` pin, drives a two-repeater buf_16 trunk over 770 um, builds a buf_8 tree without
insertion delay, then pads each early group behind its own local gate (so the padding stops with
the gate) to within 0.15 ns of the latest, and hangs the free-running branch on delay cells up to
the mean. Figures from ``scripts/clock_latency.tcl`` with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ns)
     - Minimum to maximum (ns)
     - Skew (ns)
   * - slow
     - 2.379
     - 2.233 to 2.523 (late-derated maximum 2.650)
     - 0.291
   * - typical
     - 1.575
     - 1.477 to 1.699
     - 0.222
   * - fast
     - 1.109
     - 1.035 to 1.232
     - 0.197

The latest sink at the slow corner takes 0.17 ns in the pin and port buffer, 0.21 ns in the root
gate, 0.34 ns in the trunk, 1.09 ns in the tree to the local gate, 0.18 ns in the gate and 0.68 ns
in three leaf levels. That is 0.25 ns over the 2.4 ns design budget and 0.05 ns under the limit;
the tree levels and leaves take more than the budget gave them. Port registers lie within 0.09 ns of
the mean clock arrival, the SRAM clock pins at 2.33 to 2.41 ns, and the root gate's enable keeps
3.45 ns of slack. After the tree, functional setup WNS is +0.042 ns at the slow corner and hold
+0.089 ns at the fast one.

Not yet judged: the tree with extracted parasitics after routing, which can use up the 0.05 ns
left under the limit.
