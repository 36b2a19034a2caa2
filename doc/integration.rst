=============================
Deveron-TDI integration notes
=============================

Deveron-TDI is delivered as one hard block, the level ``tdi``, with eight SRAM macros inside and one
supply pair. It sits between the frame-buffer DMA, which drives its pixel stream on the west edge, and
the compressor, which takes its result stream on the east edge. The register port, both clocks, both
resets and the test ports are on the south edge. The Deveron-TDI interface document specifies what the
block does at its ports, and the Deveron-TDI specification how it works.

Outline and pins
================

The die is 1939.68 x 1387.26 um, with its origin at the lower-left corner. The core is inset by
20.16 um on the west and east sides and by 18.90 um on the south and north sides. Every signal pin is
a single rectangle on the die edge, on Metal3 on the west and east edges and on Metal2 on the south
edge. The north edge has no pins.

The tables in this section and the next are printed by ``scripts/pin_table.tcl`` from the LEF view of
the handed-off layout, and are pasted here unchanged. After a new layout you regenerate them::

    scripts/pin_table.tcl build/flow/views/tdi.lef > pins.rst

A row gives the span of a port's pins along the edge. Within a span the bits are not in index order,
and other ports can sit between them (for example ``test_mode`` and ``scan_en`` among the
``scan_out`` pins), so you take each pin's exact place from the LEF. ``s_axis_tdata[30]`` is ignored
by the block and sits alone near the north end of the west edge.

.. list-table:: Signal pins (centres in um from the die's lower-left corner)
   :header-rows: 1
   :widths: 10 34 12 8 36

   * - Edge
     - Port
     - Layer
     - Pins
     - Position
   * - west
     - ``s_axis_tdata[31,29:0]``
     - Metal3
     - 31
     - y = 658.56 to 727.86
   * - west
     - ``s_axis_tlast``
     - Metal3
     - 1
     - y = 666.96
   * - west
     - ``s_axis_tready``
     - Metal3
     - 1
     - y = 706.86
   * - west
     - ``s_axis_tvalid``
     - Metal3
     - 1
     - y = 723.66
   * - west
     - ``s_axis_tdata[30]``
     - Metal3
     - 1
     - y = 1355.76
   * - east
     - ``m_axis_tdata[31:0]``
     - Metal3
     - 32
     - y = 463.26 to 534.66
   * - east
     - ``m_axis_tvalid``
     - Metal3
     - 1
     - y = 465.36
   * - east
     - ``m_axis_tready``
     - Metal3
     - 1
     - y = 467.46
   * - east
     - ``m_axis_tlast``
     - Metal3
     - 1
     - y = 469.56
   * - south
     - ``cfg_clk``
     - Metal2
     - 1
     - x = 757.92
   * - south
     - ``reg_we``
     - Metal2
     - 1
     - x = 760.32
   * - south
     - ``reg_wdata[31:0]``
     - Metal2
     - 32
     - x = 762.72 to 837.12
   * - south
     - ``reg_req``
     - Metal2
     - 1
     - x = 839.52
   * - south
     - ``reg_rdata[31:0]``
     - Metal2
     - 32
     - x = 841.92 to 916.32
   * - south
     - ``reg_addr[11:0]``
     - Metal2
     - 12
     - x = 918.72 to 945.12
   * - south
     - ``reg_ack``
     - Metal2
     - 1
     - x = 947.52
   * - south
     - ``cfg_rst_n``
     - Metal2
     - 1
     - x = 949.92
   * - south
     - ``clk``
     - Metal2
     - 1
     - x = 970.08
   * - south
     - ``scan_out[5:0]``
     - Metal2
     - 6
     - x = 990.72 to 1007.52
   * - south
     - ``test_mode``
     - Metal2
     - 1
     - x = 993.12
   * - south
     - ``scan_en``
     - Metal2
     - 1
     - x = 1000.32
   * - south
     - ``rst_n``
     - Metal2
     - 1
     - x = 1009.92
   * - south
     - ``scan_in[5:0]``
     - Metal2
     - 6
     - x = 1012.32 to 1024.32

Supply and layers
=================

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the periphery and array supplies
of the macros. Its supply pins are the vertical TopMetal1 stripes in the table below, which alternate
between ``VDD`` and ``VSS`` every 37.8 um. Inside the block, horizontal Metal5 stripes and the Metal1
rails carry the supply down to the cells and the macros.

The block uses Metal1 to TopMetal1, and TopMetal2 is left to the chip. You connect your grid to every
TopMetal1 stripe from TopMetal2, and over the block you route only on TopMetal2. The LEF blocks Metal1
to TopMetal1 up to y = 1368.99 um, which is 18.27 um short of the north die edge. Keep your wiring
below TopMetal2 out of the whole outline all the same.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 10 14 10 12 12 42

   * - Net
     - Layer
     - Stripes
     - Width
     - Pitch
     - Extent
   * - ``VDD``
     - TopMetal1
     - 25
     - 4.00 um
     - 75.60 um
     - x = 69.56 to 1887.96, y = 18.68 to 1368.99 um
   * - ``VSS``
     - TopMetal1
     - 25
     - 4.00 um
     - 75.60 um
     - x = 31.76 to 1850.16, y = 18.27 to 1368.58 um

.. list-table:: Obstructions
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Blocked area (um)
   * - Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
     - 0.00, 0.00 to 1939.68, 1368.99

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Limit, from the TopMetal1 pins
     - Block's drop
     - Share of the limit used
   * - ``VDD``
     - 2.5%
     - 0.097% (1.17 mV)
     - 3.9%
   * - ``VSS``
     - 2.5%
     - 0.060% (0.72 mV)
     - 2.4%

Because the drop of your grid down to the TopMetal1 pins adds to the block's drop, the chip's IR
budget must cover both levels. The block's figure comes from the sign-off run (check ``ir``) at the
power of the full-load workload (70.96 mW) and 1.2 V, with each TopMetal1 stripe held at the supply
along its whole length. It therefore covers the Metal1 rails, the Metal5 straps and the via stacks,
and leaves out the stripes' own resistance (about 7 ohm each over the core height), which depends on
where your straps cross them.

Drop with your TopMetal2 straps
-------------------------------

You feed the TopMetal1 stripes from horizontal TopMetal2 straps at most 200 um apart, so each stripe
carries its current along its length to the nearest strap. The table gives the worst drop of each
rail with the stripes held at the supply only where the straps cross them, over the stripe's width
of 4.00 um. It was computed on the handed-off layout (run R7) with the instance power of sign-off's
full-load workload (70.96 mW) at 1.2 V, and with the kit's sheet and via resistances that sign-off
uses. Your straps can sit anywhere against the block, so each pitch was solved with the straps at
four offsets, a quarter pitch apart from the stripes' lower end, and the worst offset is given.

.. list-table:: Static IR drop with the stripes fed at the strap crossings
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Strap pitch
     - ``VDD`` drop
     - ``VDD``, % of 1.2 V
     - ``VSS`` drop
     - ``VSS``, % of 1.2 V
   * - 50 um
     - 1.175 mV
     - 0.098%
     - 0.730 mV
     - 0.061%
   * - 100 um
     - 1.191 mV
     - 0.099%
     - 0.748 mV
     - 0.062%
   * - 200 um
     - 1.258 mV
     - 0.105%
     - 0.803 mV
     - 0.067%
   * - one strap per stripe, at its lower end
     - 13.868 mV
     - 1.156%
     - 13.380 mV
     - 1.115%

At 200 um the stripes add at most 0.09 mV to the sign-off figures, so nearly all of the 2.5% is
left to your grid. On run G's layout (release 1.1), the same analysis with the stripes fed every
4 um gave that layout's sign-off figures, 0.828 mV and 0.741 mV. It was not repeated on later layouts.

Each rail stays within the specification's 2.5% at every pitch up to the span that all of its
stripes share, which is 1349.90 um for ``VDD`` (y = 18.68 to 1368.58 um) and 1350.31 um for ``VSS``
(y = 18.27 to 1368.58 um). At such a pitch every stripe crosses at least one strap, and each further
strap only lowers the drop, so one strap per stripe at its worst height bounds the drop. Of the five
heights solved along the stripes, the lower end is the worst. Its worst node lies near
y = 1187 um on ``VDD`` (``ANTENNA_214``) and near y = 1191 um on ``VSS`` (``FILLER_309_3263``). At a
wider pitch a
stripe can fall between two straps, and you must not leave a stripe unconnected.

The figures leave out the resistance of your TopMetal2 straps and of the TopVia2 cuts onto the
stripes, the drop of your grid above the straps, and dynamic drop. Like the sign-off figure, they
see each macro only through its LEF abstract.

You compute them with::

    scripts/ir_straps build/flow/eco/tdi.odb build/signoff/tdi/power/instances.tsv

The second file is the instance power table that the sign-off run writes for its ``ir`` check.
``IR_PITCHES`` sets the pitches in um (default ``50 100 200``), ``IR_PROMISED_UM`` the pitch that is
judged (200), ``IR_LIMIT_PERCENT`` the limit (2.5) and ``IR_SUPPLY_V`` the supply (1.2). The script
prints the drop at every offset and height, then the table, and ends in ``ir_straps: PASS``. It ends
in ``ir_straps: FAIL`` when a rail's drop at 200 um exceeds 2.5%, when a pitch is wider than the
stripes' span, or when it cannot run. A run takes about five and a half minutes.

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

In functional mode the two clocks are asynchronous and need no phase relation. The block's own
constraints bound every crossing by one compute period, so you treat the clocks as asynchronous at
chip level too. You deliver ``clk`` free-running, because the block gates its own tree at a root clock
gate next to the pin. Both clocks must run for a register access to complete, because the compute side
performs it, and ``clk`` must run for the compute reset to be released and for the clear pass that
follows it.

After a reset of either domain the register port needs ``clk`` at least 2.5 times as fast as
``cfg_clk``, which the rated clocks meet (2.66 times). When ``cfg_rst_n`` falls, the compute side can
still raise the acknowledge of an interrupted request up to three ``clk`` periods later (four when a
synchronizer resolves late), and the level crosses within one more. The port takes its first request
after the reset at the fifth ``cfg_clk`` edge after release, on the acknowledge sampled at the third,
which can come just over two ``cfg_clk`` periods after the fall. An old acknowledge that is sampled low
there and high at a later edge completes that request early, and the port then stays one response
behind until the next reset. The old acknowledge must therefore arrive before the third edge, and five
``clk`` periods within two ``cfg_clk`` periods give the ratio. A compute reset withdraws an open
request for at least two ``cfg_clk`` periods, and the compute side must see that low level before it
takes a request again, which the same ratio allows.

Insertion delay
---------------

The insertion delay of ``clk`` from the pin to the registers is at most 2.7 ns at the slow corner, and
the budgets of the DMA and the compressor assume that limit. The figures below are those of the
handed-off layout with the extracted parasitics of the views.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Mean arrival
     - Earliest register
     - Latest register
     - Limit
   * - slow
     - 2.212 ns
     - 2.008 ns
     - 2.492 ns
     - 2.7 ns
   * - typical
     - 1.415 ns
     - 1.272 ns
     - 1.621 ns
     -
   * - fast
     - 0.955 ns
     - 0.853 ns
     - 1.129 ns
     -

Every register meets the 2.7 ns limit at the slow corner. The latest, ``u_weight.lane_enable[3]``,
is reached at 2.492 ns, 0.208 ns inside the limit. The mean, which the port budgets count from, is
2.212 ns. Your budgets must allow for the full 2.7 ns.

You measure them on the database and the views with::

    LIMIT_NS=2.7 SPEF_DIR=build/flow/views/ openroad -no_init -threads 2 \
        -db build/flow/eco/tdi.odb -exit scripts/clock_latency.tcl

Port timing
===========

The budgets below are the specification's. They count from the mean arrival of the port's clock at
the block's registers, which is the arrival at the pin plus the mean insertion delay above, so the
insertion delay does not reduce them. For example, an input delay of 3.0 ns means that your data
reaches the ``s_axis_tdata`` pins no later than 3.0 ns after the mean arrival of ``clk`` at the
block's registers. You therefore balance the DMA's and the compressor's clocks against that mean arrival, not
against the ``clk`` pin. Every input is driven by an ``sg13g2_buf_4`` and every port carries 10 fF,
because the DMA and the compressor sit close by. A neighbor farther away, or a weaker driver, needs its
own repeaters and its own check at chip level. Every minimum input and output delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 12 13 13 13 13

   * - Ports
     - Clock
     - Functional input
     - Functional output
     - Shift input
     - Shift output
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``m_axis_tready``
     - ``clk``
     - 3.0 ns
     -
     - 3.0 ns
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``s_axis_tready``
     - ``clk``
     -
     - 3.4 ns
     -
     - 3.4 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 9.0 ns
     -
     - 9.0 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     -
     - 8.0 ns
     -
     - 8.0 ns
   * - ``scan_in[0]``
     - ``cfg_clk``
     - 5.0 ns
     -
     - 10.0 ns
     -
   * - ``scan_in[5:1]``
     - ``clk``
     - 1.88 ns
     -
     - 10.0 ns
     -
   * - ``scan_out[5:0]``
     - ``clk``
     -
     - 1.88 ns
     -
     - 10.0 ns

The scan budgets are a quarter of the period in both modes, because the tester drives and strobes the
chains a quarter of the shift cycle from the clock. Every stream and register output comes from a
register next to its pin, and every stream and register input except ``m_axis_tready`` goes to one.
``m_axis_tready`` drives the load enables of the egress output register and its skid entry directly,
so it is the tightest use of the 3.0 ns input budget. The resets are asynchronous, and their paths to
the reset bridges are bounded by one compute period.

Resets
======

Each domain has its own reset and can be reset alone. Both resets are asserted asynchronously and
released through a two-flop bridge on their own clock, so a release takes effect at the second edge of
that clock. You can release them in either order.

.. list-table:: Reset sequence
   :header-rows: 1
   :widths: 16 84

   * - Domain
     - Sequence
   * - compute (``rst_n``)
     - Pull ``rst_n`` low at any time, with ``clk`` running or not. Release it with ``clk`` running.
       A clear pass of 256 ``clk`` cycles then writes zeros to all eight banks, and ``s_axis_tready``
       stays low until it has ended. Every register is at its reset value, so you write the
       motion-vector slots and then enable = 1. The DMA starts with a header that carries the first
       flag, because the ingress discards every beat until one.
   * - configuration (``cfg_rst_n``)
     - Pull ``cfg_rst_n`` low at any time and release it with ``cfg_clk`` running. A request raised in
       the first ``cfg_clk`` cycle after release is taken once the acknowledge of any earlier request
       has fallen, and is then served normally. No register changes.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What the block does
     - What the neighbors see
   * - ``rst_n``
     - Clears the compute domain, the slots and the control register, and aborts any stack and result
       tile. The clear pass and resync follow the release.
     - The DMA sees ``s_axis_tready`` low at once, and until the pass has ended and enable has been
       written 1. The compressor sees ``m_axis_tvalid`` and ``m_axis_tlast`` low at once, and must
       discard the beats of a tile that ends without ``m_axis_tlast``. The register master can still
       see ``reg_ack`` at the first two ``cfg_clk`` edges after the fall, for an access that was
       completed before the reset. A request in flight is served after the release, on reset register
       values.
   * - ``cfg_rst_n``
     - Clears the register port's handshake. A request that the compute side has already sampled still
       completes there. The compute domain goes on with its job.
     - The register master sees ``reg_ack`` low at once and ``reg_rdata`` unchanged, except that a
       reset within a read's ``reg_ack`` cycle leaves that read's data. A request in flight is not
       acknowledged and must be repeated. The streams run on.

The Deveron-TDI interface document lists every reset case at the ports (section Resets at the ports).

Test mode and scan
==================

In functional mode you hold ``test_mode`` and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Direction
     - Function
   * - ``test_mode``
     - in
     - 1 in test, bypasses both reset bridges so that ``rst_n`` and ``cfg_rst_n`` reach the registers
       directly
   * - ``scan_en``
     - in
     - 1 while shifting. It is also the test enable of every clock gate, so all gates are open.
   * - ``scan_in[5:0]``
     - in
     - chain k from ``scan_in[k]``
   * - ``scan_out[5:0]``
     - out
     - chain k to ``scan_out[k]``, tied low in the RTL and meaningless in functional mode

The design has full scan in six chains, balanced within one flip-flop and stitched by location after
global placement, so only the netlist view contains them. Chain 0 takes the configuration-domain
flip-flops first and passes to the compute domain through a lockup latch (``sg13g2_dllrq_1``, instance
``scan_lockup``) clocked by ``cfg_clk``. The latch is open while ``cfg_clk`` is low and holds the data
for half a period against the skew between the two trees. Every chain ends on a compute flip-flop, and
the two stages of each synchronizer stay adjacent and in order.

You shift with ``test_mode`` = 1, ``scan_en`` = 1, both resets high, and both clocks at 25 MHz and in
phase. The lockup latch is timed on that phase relation. In test mode a pulse on ``rst_n`` resets the
compute registers even when ``clk`` does not toggle during the pulse. ``scripts/scan_shift`` simulates a
shift through every chain of the netlist view::

    scripts/scan_shift build/flow/views/tdi.v 6

Spare cells and decap
=====================

The base layers hold 58 groups of spare cells, so that a fault found after the base masks are made
can be fixed in the metal and via layers alone, and 200 pF of decap. The specification's Spare cells
and engineering changes section gives the plan. The figures below are those of the handed-off
layout, run R7 of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Figure
   * - Spare groups
     - 58, on a 9 x 7 grid of 211.0 x 192.8 um, each one cell row 67.2 um long
   * - Spare gates and flip-flops
     - 638: 116 ``sg13g2_sdfrbpq_1``, 116 ``sg13g2_inv_1``, and 58 each of ``sg13g2_nand2_1``,
       ``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_mux2_1`` and ``sg13g2_buf_4``
   * - Tie cells of the groups
     - 232 ``sg13g2_tielo`` holding every input, clocks and resets included, and 58 ``sg13g2_tiehi``
       with open outputs
   * - Area of the spare cells
     - 14,733 um^2, counted in sign-off's cell area
   * - Largest distance from a logic cell to the middle of a group
     - 146.0 um (``scripts/spare_coverage.tcl``), plan 150 um
   * - Decap cells
     - 5,034 ``sg13g2_decap_8`` and 1,189 ``sg13g2_decap_4``, 72,565 um^2, left out of
       sign-off's cell area
   * - Decap capacitance, typical corner
     - 200.0 pF, an estimate from an AC simulation of each cell's transistor netlist with the
       kit's typical models (``scripts/decap_capacitance``), without the wiring
   * - Decap and spare leakage, typical corner
     - 4.6 uW together, from the typical Liberty

The spare cells are named ``spare_c<column>_r<row>_<kind><index>`` and the decap cells
``DECAP_<index>``. Every spare flip-flop is held in reset with its clock tied low, and no spare cell
switches, so the spare and decap cells add only their leakage to a layout's power.

Power
=====

Power is computed at the typical corner (1.20 V, 25 C) on the routed netlist with the typical
parasitics, from the activity of three runs of the same testbench. Full load is the sustained run
(``+test=workload``), quarter load a pixel beat every 8 cycles on average (``+test=quarter``), and idle
the clocks running with no job (``+test=idle``). Figures are in mW.

.. list-table::
   :header-rows: 1
   :widths: 16 11 11 10 10 12 10 10

   * - Workload
     - Clock network
     - Registers
     - Logic
     - Leakage
     - Standard cells total
     - Banks
     - Total
   * - full load
     - 8.852
     - 12.603
     - 5.769
     - 0.016
     - 27.239
     - 45.374
     - 72.613
   * - quarter load
     - 4.810
     - 3.942
     - 1.772
     - 0.016
     - 10.539
     - 12.134
     - 22.673
   * - idle
     - 0.141
     - 0.091
     - 0.000
     - 0.015
     - 0.247
     - 0.001
     - 0.248

.. list-table:: Standard-cell power against full load
   :header-rows: 1
   :widths: 30 35 35

   * - Ratio
     - Limit
     - Figure
   * - idle / full load
     - at most 15%
     - 0.9%
   * - quarter load / full load
     - at most 40%
     - 38.7%

The payload's power budget during slews between stares assumes the idle ratio. The figures are
printed by::

    scripts/power_ratio build/flow/eco/tdi.odb build/flow/views/tdi_typical.spef

Hand-off views
==============

The Makefile builds every view from the checkout and the installed tools, from the ECO round's
database (``build/flow/eco/tdi.odb``). If an earlier stage is missing or out of date, the target
rebuilds it first, which takes hours.

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 34

   * - View
     - Target
     - File
     - Content
   * - GDS
     - ``make gds``
     - ``build/flow/eco/tdi.gds``
     - layout with the kit's cell and SRAM layouts merged
   * - LEF
     - ``make views``
     - ``build/flow/views/tdi.lef``
     - abstract with pins, supply stripes and blocked layers
   * - Liberty
     - ``make views``
     - ``build/flow/views/tdi_slow.lib``, ``tdi_typical.lib``, ``tdi_fast.lib``
     - functional-mode timing model for each corner, with ``VDD`` and ``VSS`` as supply pins
   * - Netlist
     - ``make views``
     - ``build/flow/views/tdi.v``
     - stitched netlist with the clock tree and hold buffers, without fill cells
   * - SPEF
     - ``make views``
     - ``build/flow/views/tdi_slow.spef``, ``tdi_typical.spef``, ``tdi_fast.spef``
     - extraction with the platform's nominal rules, with coupling and ground capacitance scaled by
       1.12 (slow) and 0.88 (fast)
   * - SDC
     - ``make views``
     - ``build/flow/views/tdi_func.sdc``, ``tdi_shift.sdc``
     - stand-alone constraints of each mode, written by ``scripts/handoff_sdc.tcl``

Each timing view is written in an OpenROAD session of its own. The project's constraints take the mean
clock arrival from the sign-off command's SDC helper, so the views stage resolves each mode once on the
slow extraction, where sign-off picks the reference registers of the port budgets, and writes the
result as plain SDC that you can read without that command.

The project's constraints drive every data input from an ``sg13g2_buf_4``, and the views stage
leaves the clock pins undriven, so the arcs that start at ``clk`` and ``cfg_clk`` carry no driver
delay and your own clock tree drives them. Release 1.3's views still counted that driver into those
arcs (0.020 to 0.160 ns; ``runs/r15_clock_power.rst``, Timing views and the clock pins' driver).

.. list-table:: Corners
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

Estimates and what was not run
==============================

The tables of pins, supply pins and obstructions are generated from the LEF view of the handed-off
layout. The figures are those of the handed-off layout, run R7 of release 1.5
(``runs/r17_delay_cells.rst``; hold cells by cause, on earlier layouts, in ``runs/r12_hold.rst``). Its sign-off result
is given in the release record.

* Power is computed at the typical corner alone, so the power figures and both ratios are estimates.
* The static IR drop follows from that power and sees each macro only through its LEF abstract, not
  through its internal grid, so it is an estimate too.
* The SPEF of the slow and fast corners scales the nominal extraction rather than using rule sets of
  those corners.
* The Liberty views model the functional mode only. Shift-mode timing is signed off inside the block
  and is not in the views.
* The SRAM macros are timed on the kit's slow, typical and fast Liberty views, so no timing figure
  rests on a typical-only model.
* Timing against your clock tree, your grid's drop above the TopMetal2 straps and the wiring beyond
  the 10 fF port load were not run, because they depend on the chip.
