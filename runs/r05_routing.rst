Global and detailed routing of the first stitched layout
========================================================

Global routing ran on the production clock tree of commit 21d9474 (``flow/route_global.tcl``,
Metal2 to Metal5 for signals, antenna repair, setup and hold repair with extracted global-route
parasitics). It left no overflowing gcell and no antenna violation, but setup at the slow corner
fell from +0.042 ns with placement parasitics to -1.027 ns::

    u_drain.even_top_q[3]              -1.03
    u_drain.even_remainder[286]        -1.01
    u_drain.even_remainder[288]        -0.94
    u_ingress.frame_oy[16]             -0.18
    u_splat.u_lane_r0c0.sum_newer_q[31]  -0.12

The drain's worst path started at its row-parity select, crossed the lanes' read data over a
0.21 pF wire (1.0 ns in one a21oi_2 with a 1.35 ns slew) and ended after the 38-bit numerator
add. That is an RTL fault, fixed in commit 37227c2 by registering the drain's operands at its
input. The smaller misses came from chains of up to 40 single-load buf_1 cells that
``repair_timing`` builds when it rebuffers; the global-route stage bypasses such chains and
resizes again, which brought the same database to -0.124 ns (TNS -0.695 ns) with hold at
+0.056 ns at the fast corner and 1,291 hold buffers.

Detailed routing of that database (``flow/route_detail.tcl``, 8 threads) went from 23,768
markers after the first pass to 8,149, 7,072, then 1,366, 628, 337, 174 and 123, and then held
at about 110 to 121 from the tenth iteration on, mostly Metal2 spacing. A later revision of the
global-route stage, which holds back part of Metal2 and Metal3 for pin access, routed the same
clock-tree database to no router marker; ``runs/r06_first_signoff.rst`` judges that layout.

The layout of commit 37227c2 reached the clock tree with insertion delay 2.27 to 2.56 ns at the
slow corner, but setup of -1.040 ns at ``u_coord.cos_x_q[12]``, again through a chain of about
40 ``rebuffer`` buf_1 cells from the tree stage's repair; its global route then stopped with
GRT-0229 (an edge usage of 65,535) in the incremental route after repair.

Open from this record: the stuck Metal2 markers, the incremental-route error, and the buffer
chains, which the clock-tree stage still lets ``repair_timing`` build.
