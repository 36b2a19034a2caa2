==============================
Deveron-TDI integration notes
==============================

Deveron-TDI is delivered as one hard block, the level ``tdi``, with eight SRAM macros inside and one
supply pair. It sits between the frame-buffer DMA, which feeds its pixel stream on the west edge, and
the compressor, which takes its result stream on the east edge. Its register port, both clocks, both
resets and the test ports are on the south edge. What the block does at its ports is specified in the
Deveron-TDI interface, and how it works in the Deveron-TDI specification.

Outline and pins
================

The outline comes from the placement run of commit 413bd20 and is fixed at RTL freeze. The die origin
is its lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 1931.04 x 1379.70 um (1.3996 : 1, width to height)
   * - Core
     - 1890.72 x 1341.90 um, inset 20.16 um west and east and 18.90 um south and north
   * - Starting utilization
     - 53.97%, standard cells after scan replacement and macros over the core

Every signal pin sits on the die edge, on Metal2 along the south edge and on Metal3 along the west and
east edges. The positions below are pin centers in the same run, and the LEF view gives each pin.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 38

   * - Edge
     - Ports
     - Pins
     - Position
   * - West
     - pixel stream (``s_axis_*``)
     - 35
     - y = 654 to 724 um, except ``s_axis_tdata[30]``, which the block ignores, at y = 1347 um
   * - East
     - result stream (``m_axis_*``)
     - 35
     - y = 457 to 528 um, below the macros
   * - South
     - register port, ``cfg_clk`` and ``cfg_rst_n``
     - 81
     - x = 751 to 943 um
   * - South
     - ``clk``
     - 1
     - x = 965.76 um, the middle of the edge, under the root clock gate
   * - South
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - 15
     - x = 986 to 1020 um
   * - North
     - none
     - 0
     -

Supply and layers
=================

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the macros' periphery and array
supplies. Its supply pins are the vertical ``VDD`` and ``VSS`` stripes on TopMetal1, 4.0 um wide at a
pitch of 75.6 um from an offset of 13.6 um, 25 of each across the core. Inside, Metal5 stripes and the
Metal1 rails carry the supply down to the cells and the macros.

The block uses Metal1 to TopMetal1. TopMetal2 is left to the chip, so you connect your grid to the
TopMetal1 stripes from TopMetal2 and route over the block only on TopMetal2. The LEF view blocks every
layer that the block occupies over its whole area.

Static IR drop inside the block is at most 2.5% per rail, counted from its TopMetal1 pins. The drop of
your grid down to those pins adds to it, so the chip's IR budget has to cover both levels.
The block's figure is measured by the sign-off run and reported in the README.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Functional mode
     - Shift mode
     - Use
   * - ``clk``
     - 133 MHz (7.518 ns)
     - 25 MHz (40 ns)
     - compute domain, both streams
   * - ``cfg_clk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - register port

In functional mode the two clocks are asynchronous, and you need no phase or frequency relation
between them. The block's own constraints bound its crossings between them by one compute period,
so you treat the clocks as asynchronous at chip level too. You deliver ``clk`` free-running, because
the block gates its own tree at a root clock gate next to the pin. Both clocks must run for a
register access to complete, because the compute side performs it, and ``clk`` must run for the
compute reset to be released and for the clear pass that follows it.

In shift mode you drive both clocks at 25 MHz and in phase. The lockup latch between the
configuration and compute flip-flops of chain 0 is timed on that assumption.

Insertion delay
---------------

The insertion delay of ``clk``, from the pin to the block's registers, is at most 2.7 ns at the slow
corner. The neighbors' budgets assume this limit, and the tree is designed for 2.4 ns. The block's
port budgets count from the mean arrival of ``clk`` at its registers, so you balance the DMA's and the
compressor's clocks against that arrival, which is the pin's arrival plus the insertion delay. The
final figure is measured at every corner with ``scripts/clock_latency.tcl`` on the handed-off database
and the views' extracted parasitics, and reported in the README. The handed-off layout of this
revision reaches 2.867 ns at one leaf at the slow corner, over the limit, with a mean of 2.440 ns.

Port timing
===========

The budgets below are the specification's. They count from the mean clock arrival at the block's
registers, so the block's insertion delay does not reduce them. Every input is driven by an
``sg13g2_buf_4`` and every port carries 10 fF, because the DMA and the compressor sit close by. A
neighbor farther away, or a weaker driver, needs its own repeaters and its own check at chip level.
The stream and register ports keep these budgets in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``m_axis_tready``
     - ``clk``
     - 3.0 ns
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``s_axis_tready``
     - ``clk``
     -
     - 3.4 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 9.0 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     -
     - 8.0 ns
   * - ``scan_in[0]``
     - ``cfg_clk``
     - a quarter period
     -
   * - ``scan_in[5:1]``
     - ``clk``
     - a quarter period
     -
   * - ``scan_out[5:0]``
     - ``clk``
     -
     - a quarter period

Every stream and register output comes from a register next to its pin, and every stream and
register input except ``m_axis_tready`` goes to one. ``m_axis_tready`` reaches the load enables of the
egress output register and its skid entry directly, because a registered copy would repeat or drop
beats. The minimum input and output delays are 0 ns. The resets are asynchronous, and their paths to
the reset bridges are bounded by one compute period.

Resets
======

Each domain can be reset alone. Both resets are asserted asynchronously and released through a
two-flop bridge on their own clock, so a release takes effect at the second edge of that clock. You
can release them in either order.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What the block does
     - What the neighbors see
   * - ``rst_n``
     - clears the compute domain, the slots and the control register. After release a clear pass of
       256 ``clk`` cycles runs, then the ingress waits for a header with the first flag.
     - The DMA sees ``s_axis_tready`` low at once and until the pass has ended and enable has been
       written 1. The compressor sees ``m_axis_tvalid`` and ``m_axis_tlast`` low at once, and must
       discard the beats of a tile that ends without ``m_axis_tlast``. The register master can still see
       ``reg_ack`` in the first two ``cfg_clk`` cycles, for an access completed before the reset, and
       a request in flight is served after the release.
   * - ``cfg_rst_n``
     - clears the register port's handshake. The compute domain goes on with its job.
     - The register master sees ``reg_ack`` low at once and ``reg_rdata`` unchanged. A request in
       flight is not acknowledged and has to be repeated. The streams run on.

After a compute reset, you write the motion-vector slots, then write enable = 1, and the DMA starts
with a header that carries the first flag. The Deveron-TDI interface lists every reset case at the
ports (section Resets at the ports).

In test mode the reset bridges are bypassed, and the reset ports reach the flip-flops directly. You
hold ``rst_n`` and ``cfg_rst_n`` high while shifting.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Direction
     - Function
   * - ``test_mode``
     - in
     - 1 in scan, bypasses the reset bridges
   * - ``scan_en``
     - in
     - 1 while shifting, also the test enable of every clock gate, so all gates are open
   * - ``scan_in[5:0]``
     - in
     - chain inputs, chain k from ``scan_in[k]``
   * - ``scan_out[5:0]``
     - out
     - chain outputs, chain k to ``scan_out[k]``

The design has full scan in six chains, stitched by location after global placement. In the placement
run of commit 413bd20 chains 0 and 1 hold 1,135 flip-flops and chains 2 to 5 hold 1,134. Chain 0 takes
the configuration-domain flip-flops first and passes to the compute domain through a lockup latch
(``sg13g2_dllrq_1``), and every chain ends on a compute flip-flop. Each synchronizer's two stages stay
adjacent and in order within its chain.

You shift with ``test_mode`` = 1 and ``scan_en`` = 1 and both clocks at 25 MHz. The constraints cover
the functional and shift modes. ``scripts/scan_shift`` simulates a shift through every chain of a
stitched netlist.

Hand-off views
==============

The Makefile builds every view from the checkout and the installed tools. Each timing view is written
from the ECO round's database (``build/flow/eco``), in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 34

   * - View
     - Target
     - File under ``build/flow``
     - Content
   * - GDS
     - ``make gds``
     - ``eco/tdi.gds``
     - layout with the kit's cell and SRAM layouts merged
   * - LEF
     - ``make views``
     - ``views/tdi.lef``
     - abstract with pins and blocked layers
   * - Liberty
     - ``make views``
     - ``views/tdi_slow.lib``, ``tdi_typical.lib``, ``tdi_fast.lib``
     - functional-mode timing model, one per corner
   * - Netlist
     - ``make views``
     - ``views/tdi.v``
     - stitched netlist with the clock tree and hold buffers, without fill cells
   * - SPEF
     - ``make views``
     - ``views/tdi_slow.spef``, ``tdi_typical.spef``, ``tdi_fast.spef``
     - extraction with the flow platform's nominal rules, coupling and ground capacitance scaled by
       1.12 (slow) and 0.88 (fast)
   * - SDC
     - ``make views``
     - ``views/tdi_func.sdc``, ``tdi_shift.sdc``, ``tdi_shared.sdc``
     - constraints by mode. Each mode file sets its periods and reads the shared file.

The mode files read ``tdi_shared.sdc`` from ``constraints/`` and take the mean clock arrival from the
sign-off command's SDC helper, so you read them from the repository's root on a machine with that
command installed.

The corners pair the standard cells and the SRAM macros as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Standard cells
     - SRAM macros
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C, the kit's nearest view

Figures and estimates
=====================

The SRAM Liberty comes in slow, typical and fast views, so the macro paths are timed on characterized
data at both sign-off corners, and no timing figure rests on a typical-only model. Power is computed at
the typical corner alone, from the typical views of the cells and the macros. The power figures, the
idle and quarter-load ratios and the static IR drop that follows from them are therefore estimates.
The IR drop is an estimate for a second reason, because it sees each macro only through its LEF
abstract and not through its internal grid.

Timing, IR drop and power of the handed-off layout are measured by the whole sign-off run and
reported in the README and in ``runs/r07_frozen_rtl.rst``, together with what was run and what was
not.
