=========================
Deveron-TDI specification
=========================

Design
======

Deveron-TDI is the time-delay-integration accumulator of the step-stare camera processor. While the
spacecraft drifts cross-track and rolls, the 2048 x 2048 sensor stares at a target for up to 16 frames.
The block maps every source pixel of a frame into one 32 x 32 output tile through that frame's motion
vector, splits it into four bilinear contributions, and adds them into a sum plane and a weight plane.
When the last frame of a stack has been added, the drain divides each sum by its weight and sends the
tile out. The chip has one instance, hardened flat as the level ``tdi`` (top module ``tdi``) on IHP
SG13G2.

Data enters on a 32-bit AXI4-Stream pixel stream, one frame at a time, and results leave on a 32-bit
AXI4-Stream result stream. A request and acknowledge register port on its own 50 MHz clock holds the
motion vectors and the job control. The beat formats, the register map and the handshake are specified
in the Deveron-TDI interface document.

The data flow follows the units below, in order.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - Register port
     - ``tdi_reg_port``
     - ``cfg_clk`` side of the register handshake
   * - Register file
     - ``tdi_regs``
     - motion-vector slots, control and status in the ``clk`` domain
   * - Sequencer
     - ``tdi_sequencer``
     - root clock gate enable and ``s_axis_tready``
   * - Ingress
     - ``tdi_ingress``
     - beat queue, header decode, slot copy, job state, one pixel per cycle
   * - Coordinate generator
     - ``tdi_coord``
     - frame setup from the slot copy, then u and v for every pixel
   * - Weight unit
     - ``tdi_weight``
     - four weights, bank addresses and in-tile enables
   * - Splat engine
     - ``tdi_splat``
     - products and four lanes of read, forward, add and write
   * - Bank memories
     - ``tdi_sram_sum``, ``tdi_sram_weight``
     - four of each, wrapping ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and
       ``RM_IHPSG13_2P_256x16_c2_bm_bist``
   * - Drain
     - ``tdi_drain``
     - two pipelined dividers of 16 one-bit stages, clear behind the read
   * - Egress
     - ``tdi_egress``
     - output register and one skid entry on the result stream
   * - Wrappers
     - ``tdi_clock_gate``, ``tdi_sync``, ``tdi_reset_sync``
     - ``sg13g2_slgcp_1`` clock gate, two-flop synchronizer, reset bridge

The parameter ``SLOTS`` sets the number of motion-vector slots (24 by default, 8 to 24 accepted). The
slots are flip-flops and dominate the area. ``SLOTS`` limits the deepest stack with distinct vectors but
has no effect on throughput.

Numbers
=======

Every quantity has a fixed format, so the RTL is bit-exact against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Quantity
     - Format
   * - Pixel
     - unsigned, 12 bits
   * - Offsets ``ox``, ``oy``
     - signed, 32 bits, 16 fraction bits
   * - ``cos``, ``sin``
     - signed, 18 bits, 16 fraction bits
   * - Tile origins X0, Y0, U0, V0
     - unsigned, 11 bits, integer
   * - Coordinates u, v
     - signed, 32 bits, 16 fraction bits, computed modulo 2^32
   * - Bilinear weight
     - unsigned, 9 bits, 8 fraction bits (0 to 256)
   * - Sum plane entry
     - unsigned, 32 bits, 8 fraction bits, wraps modulo 2^32
   * - Weight plane entry
     - unsigned, 16 bits, 8 fraction bits, wraps modulo 2^16
   * - Result
     - unsigned 12.4 (16 bits), saturating

Mapping
-------

Source pixel p (0 to 1023) of a frame is carried in pixel beat p / 2 and sits at column sx = p mod 32
and row sy = p / 32 of the source tile. Its sensor position is X = X0 + sx, Y = Y0 + sy, where (X0, Y0)
is the frame's tile origin from its header. A stack's output tile origin (U0, V0) is the tile origin of
the frame that opened the stack. With the four words of the frame's slot, the pixel maps to::

    u = cos * X - sin * Y + ox - (U0 << 16)      (modulo 2^32, signed)
    v = sin * X + cos * Y + oy - (V0 << 16)

Weights
-------

The integer parts are ix = u >> 16 and iy = v >> 16 (arithmetic shifts, so they round toward minus
infinity). The fractions are truncated to 8 bits, fx = u[15:8] and fy = v[15:8], and ax = 256 - fx,
ay = 256 - fy. Each two-dimensional weight is rounded half up to 8 fraction bits::

    w00 = (ax * ay + 128) >> 8     at (ix,     iy)
    w10 = (fx * ay + 128) >> 8     at (ix + 1, iy)
    w01 = (ax * fy + 128) >> 8     at (ix,     iy + 1)
    w11 = (fx * fy + 128) >> 8     at (ix + 1, iy + 1)

A neighbor outside columns 0 to 31 or rows 0 to 31 is skipped. Every other neighbor adds pixel * w to
its sum entry and w to its weight entry. A pixel at an integer position gives w00 = 256 and three zero
weights. A sum cannot wrap while its weight has not wrapped, because pixel * w never exceeds
4095 * w and 4095 * 65535 is below 2^32.

Drain
-----

For a sum S and a weight W the result is::

    r = 0                                              when W = 0
    r = min(65535, floor((32 * S + W) / (2 * W)))      otherwise

This is 16 * S / W rounded to nearest with ties up, saturated to 16 bits. With an intact weight the
result never exceeds 16 * 4095 = 65,520, so saturation only follows a weight overflow.

Bank layout
===========

Output pixel (column i, row j) lives in bank (j mod 2, i mod 2) at address 16 * (j >> 1) + (i >> 1).
Each bank is one sum macro and one weight macro at the same address, and the pair forms a lane of the
splat engine. The four neighbors of a pixel have four different parity pairs, so every 2 x 2
neighborhood touches each bank exactly once and a pixel costs one read and one write per bank.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Bank (row, column parity)
     - Sum macro
     - Weight macro
     - Output pixels
   * - (0, 0)
     - 256 x 32
     - 256 x 16
     - even rows, even columns
   * - (0, 1)
     - 256 x 32
     - 256 x 16
     - even rows, odd columns
   * - (1, 0)
     - 256 x 32
     - 256 x 16
     - odd rows, even columns
   * - (1, 1)
     - 256 x 32
     - 256 x 16
     - odd rows, odd columns

For a pixel at (ix, iy), bank (r, c) receives the neighbor with dx = (c - ix) mod 2 and
dy = (r - iy) mod 2, at address 16 * ((iy + dy) >> 1) + ((ix + dx) >> 1), with weight w(dx)(dy).

The drain reads row j, beat k (0 to 15) from banks (j mod 2, 0) and (j mod 2, 1) at address
16 * (j >> 1) + k. The first bank gives column 2k and the second column 2k + 1.

Port A of every macro only reads and port B only writes. The bit masks are tied high, the BIST pins
low, and ``A_DLY`` and ``B_DLY`` high (which the macro's datasheet requires). ``A_REN`` and ``B_WEN``
are tied high and ``A_WEN`` and ``B_REN`` low, so that ``A_MEN`` alone starts a read and ``B_MEN``
alone a write.

Pipeline
========

The engine accepts one source pixel per cycle. A pixel beat carries two pixels, so the pixel stream
sustains one beat every second cycle, and a header beat costs one cycle. The stages are listed below in
order. Every stage register is clock-gated on its own valid bit.

The edge column counts ``clk`` edges from the edge at which a pixel beat is accepted at the pins
(edge 0). It holds for the beat's first pixel when the beat queue is empty. The second pixel follows
one edge later at every stage from the ingress token on, and a beat that waits in the queue moves all
later edges by its wait.

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - Stage
     - Unit
     - Edge
     - Work
   * - Pin
     - ``tdi_ingress``
     - 0
     - ``s_axis_tdata`` and ``s_axis_tlast`` registered next to the pins, behind a local gate enabled
       by an accepted beat (``s_axis_tvalid`` and ``s_axis_tready``), and the accepted beat's valid bit. A second ``s_axis_tvalid`` register on
       the free-running branch feeds the sequencer.
   * - Beat queue
     - ``tdi_ingress``
     - 1
     - beat classified as header, pixel beat or stray beat, framing count, beat written into a
       four-entry queue. A header's slot is copied at this edge.
   * - Ingress token
     - ``tdi_ingress``
     - 2
     - one pixel a cycle from the beat at the head of the queue, with its row-start and frame-start
       flags. A header leaves as a header token (tile origin, opens-stack flag) and the end of a last
       frame as an end token.
   * - Coordinate wait
     - ``tdi_coord``
     - 3
     - pixel held for one cycle, so that the frame setup ends before the pixel needs its result
   * - Coordinate step
     - ``tdi_coord``
     - 4
     - the pixel's offset from the frame's first pixel, stepped by ``cos`` and ``sin`` along a row, or
       the next row start at a row's first pixel
   * - Coordinate
     - ``tdi_coord``
     - 5
     - u and v, the frame's first coordinates plus the step, of which bits 31 to 8 are kept
   * - Weight split
     - ``tdi_weight``
     - 6
     - in-tile enables of the four banks, the two halves of fx * fy, and 256 - fx - fy
   * - Weight join
     - ``tdi_weight``
     - 7
     - the product fx * fy
   * - Weight lanes
     - ``tdi_weight``
     - 8
     - each bank's weight and address, registered and sent to port A of both macros of the bank, and the
       pixel and three times the pixel for the products
   * - Read
     - macros, ``tdi_splat``
     - 9
     - port A latches the address. The product pixel * w is started in two halves, and the read
       address is compared with the last two writes.
   * - Read data
     - ``tdi_splat``
     - 10
     - read-data registers, one per macro, the joined product, and the registered forward selects
   * - Accumulate
     - ``tdi_splat``
     - 11
     - port B writes the sum and the weight that were selected and added in the cycle before

The products pixel * w are formed in the read and read-data cycles from clock-gated registers, so no
isolation gates sit on the multiplier inputs.

The cycle figures below depend on the RTL, except the marked figures, which this specification fixes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Interval
     - Cycles of ``clk``
   * - Header accepted to slot read
     - 1 (fixed)
   * - Pixel beat accepted to its first pixel in the weight registers
     - 8
   * - Weight registers loaded to port B write
     - 3 (fixed, the read, read-data and write edges)
   * - Last pixel of a last frame written to the first drain read
     - 1
   * - Drain read to the result beat at ``m_axis_tdata``
     - 20
   * - Drain final clear write to ``s_axis_tready`` high
     - 1
   * - Clear pass
     - 256 (fixed)
   * - First edge at which a beat is offered to the edge at which it is accepted, when no beat was
       offered in the 17 cycles before (wake-up)
     - 2

Accumulate loop
---------------

A read is latched at one edge, its data is registered at the next, and the update is written at the
edge after that. Three consecutive pixels are therefore in flight on the same bank, and their
neighborhoods overlap. Each bank compares its read address with the addresses of its last two writes.
The compares are registered one cycle ahead. In the accumulate cycle the bank selects the newest
matching write data, or else its read-data register, adds the product, and drives port B. The newer of
the two writes landed after the read. The older one landed at the same edge as the read, and the macro
leaves the data of such a read undefined, so both must be forwarded. A write whose in-tile enable was
low takes no part in the compare.

Each select is registered in six copies, one for each byte of the sum (four) and of the weight (two),
so that no select drives more than eight loads. The copies carry a keep attribute, because synthesis
would otherwise merge them. Their local gate opens in the read-data cycle, to set them, and in the
accumulate cycle, to clear them, since between pixels they are already low. A product is at most 4095 * 256, which fits in 20 bits. The sum is
therefore formed by a 20-bit add whose carry picks either the upper 12 bits of the base or their
increment. The weight is formed in the same way from a 9-bit add and the upper 7 bits. The drain's
and the clear pass's writes use the same port B path with every select low, so they write zeros.

This select and add, four banks wide, is a loop that cannot be pipelined, which makes it the hardest
path of the design. Its budget is given under Timing budgets.

Weight unit
-----------

The weight unit forms all four weights from one product P = fx * fy, split over two stages. The split
stage forms fx times each half of fy (fy bits 3 to 0 and 7 to 4) and 256 - fx - fy. The join stage
adds the halves. The lane stage forms the weights and gives each bank the weight and address of the
neighbor whose column and row have the bank's parity::

    w11 = (P + 128) >> 8
    w00 = 256 - fx - fy + w11
    w10 = fx - ((P + 127) >> 8)
    w01 = fy - ((P + 127) >> 8)

These are exactly the weights under Weights. The term (P + 127) >> 8 differs from w11 only when
P mod 256 is 128, which is the tie case of fx * ay and ax * fy.

Frame setup
-----------

The header reads its slot in the cycle after its beat is accepted. The ingress copies the slot's four
words at that edge and takes no further header until the header token has left it, so the copy stays
intact while the setup reads it. The coordinate generator then keeps ``cos``, ``sin`` and the offsets
less the tile origin for the whole frame. While the header moves down the pipeline, the generator
computes u and v of the frame's first pixel, at (X0, Y0), from four 18 x 11 bit products. Each product
is formed from radix-4 digits of the origin, each of which selects 0, 1, 2 or 3 times ``cos`` or ``sin``.
The pixels then add their step, ``cos`` and ``sin`` along a row and ``-sin`` and ``cos`` from one row
start to the next. Modulo 2^32 the stepping is bit-exact with the products, and the header costs no
more than its own cycle.

The edges below count from the edge at which the header beat is accepted. The header token leaves
the ingress at edge 2 when the ingress is idle and enabled, and the setup follows it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Work
   * - 1
     - ingress copies the slot's ``ox``, ``oy``, ``cos`` and ``sin``
   * - 2
     - ingress forms three times ``cos`` and ``sin``, and sends the header token
   * - 3
     - coordinate generator registers ``cos``, ``sin``, ``ox`` - (U0 << 16), ``oy`` - (V0 << 16) and,
       for each of ``cos`` * X0, ``sin`` * Y0, ``sin`` * X0 and ``cos`` * Y0, three partial products of
       two radix-4 digits each
   * - 4
     - the four products, each joined from its partial products
   * - 5
     - the frame's first coordinates, offset plus products

The frame's first pixel leaves the ingress at edge 3 at the earliest, so it reaches the coordinate
register at edge 6, one edge after the first coordinates.

Jobs, flags and errors
======================

A stack is opened by a header with the first flag and closed by a frame with the last flag. A frame with
both flags is a stack of one. A frame is one header beat and 512 pixel beats with ``s_axis_tlast`` on
the last pixel beat. A header beat that carries ``s_axis_tlast`` is a frame without pixels.

The block frames by count. The table gives the outcome of every irregular case. The sticky bits are in
the status register, described in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 36 48 16

   * - Case
     - Outcome
     - Sticky bit
   * - ``s_axis_tlast`` missing on pixel beat 512
     - the frame ends at beat 512
     - framing
   * - ``s_axis_tlast`` on an earlier pixel beat
     - the frame ends there, its remaining pixels are absent
     - framing
   * - beat without the header marker at header position
     - accepted and discarded, the ingress stays at header position (this also swallows the tail of an
       over-long frame)
     - framing
   * - first flag while a stack is open
     - the open stack is dropped, a clear pass runs, then the frame opens a new stack
     - restart
   * - no first flag while no stack is open
     - the frame opens a stack with its own origin
     - orphan
   * - slot at or above ``SLOTS``
     - the frame's pixels are dropped, its flags act normally
     - slot
   * - carry out of a weight-plane adder
     - both planes wrap
     - weight overflow

Drain start
-----------

The drain starts when the last frame has ended at the ingress and its last pixel slot has passed the
write stage, whatever that slot's bank enables were. The ingress sends an end token with the last pixel
of every last frame. It goes alone for a header-only frame and for a dropped frame, whose pixels leave
no token. The end token follows the pixels down the pipeline, and the drain takes it at the edge at
which the last pixel is written. A last frame that writes nothing (bad slot, header only, or wholly
outside the tile) therefore still closes its stack. From the end of the last frame at the ingress until
the tile's ``m_axis_tlast`` beat is accepted, the drain counts as running (status bit drain running).

The drain reads 512 addresses, one a cycle, from the two banks of the row's parity, and writes zeros
to the entries it has read one cycle after each read. The even column's bank and the odd column's bank
each feed one of two dividers, which take one result a cycle. The sum and weight of the row's parity
are first registered at the drain's input, because the read-data registers sit in the lane channels up
to about 900 um north of the drain, and that wire leaves no time for arithmetic in the same cycle. A
divider then has a numerator stage and 16 stages of one quotient bit each, a restoring subtract of
2W. The saturation compare is made in the first quotient stage, on the registered numerator, and
travels with the quotient as a flag. The edges below count from the edge R at which port A latches a
drain read.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Edge
     - Work
   * - Read
     - R
     - port A of both banks of the row parity latches the address. Port B writes zero to it at R + 1.
   * - Read data
     - R + 1
     - read-data registers, shared with the splat engine
   * - Operand
     - R + 2
     - the drain's operand registers take S and W of both columns from the lanes of the row parity
   * - Numerator
     - R + 3
     - 32 * S + W, the divisor W and a flag for W = 0
   * - Quotient stage 1
     - R + 4
     - first quotient bit, and a saturation flag for floor((32 * S + W) / 2^16) >= 2 * W, which is
       exactly the case where the quotient exceeds 65,535
   * - Quotient stages 2 to 16
     - R + 5 to R + 19
     - one quotient bit each
   * - Output register
     - R + 20
     - the egress output register at ``m_axis_tdata`` takes 0 for W = 0, else 65,535 for a saturated
       quotient, else the quotient

The result port holds an output register and one skid entry. When the skid entry fills, the drain
stalls as a whole from a registered stall flag, which is the skid entry's valid bit. A stall stops the
reads, and with them the clear writes, and holds the operand registers and every divider stage.

Stack hand-off
--------------

The ingress drops ``s_axis_tready`` after the last beat of a frame with the last flag. It raises it
again when both of these hold:

* the drain's final clear write is done, and
* the drain's last read has left the read-data registers into the drain's operand registers.

The second condition matters under a result stall at the end of a drain. The stall holds the last
read's data in the read-data registers, which the splat engine shares with the drain, so the next
stack's first reads would overwrite it. After the hand-off the next header can be accepted, and the
divider tail and the egress empty in parallel with the next stack.

Without a stall, the hand-off takes these edges, counted from the edge R at which port A latches the
drain's last read.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - R + 1
     - final clear write
   * - R + 2
     - the last read leaves the read-data registers, and ``s_axis_tready`` is high from this edge
   * - R + 3
     - the next header is accepted, at the earliest

Control
-------

Writing enable = 0 stops the ingress from taking a new header. A frame in progress completes and an
open stack stays open. Writing clear = 1 while no drain runs aborts at once. The ingress stops taking
beats and abandons the open stack and the current frame. Pixels already in the pipeline finish their
writes, then a clear pass writes zeros to all eight macros in 256 cycles, and the ingress enters
resync. No tile is produced for the aborted stack. A clear written while the drain runs is held until
the tile's last beat has been accepted and then acts as above. A clear written while a clear pass runs
is ignored.

Resync
------

After a compute reset and after a clear, the ingress accepts and silently discards every beat until a
beat with the header marker (bit 31) and the first flag set, which it takes as a header. Because pixel
beats keep bit 31 at 0, the tail of an interrupted frame can't be decoded as a header. Status bit resync
is set while the ingress waits. A header that opens a stack outside resync needs no first flag (it then
sets the orphan bit), but in resync only a first header ends the wait.

Clock gating and power
======================

``clk`` enters a root clock gate (``tdi_clock_gate`` around ``sg13g2_slgcp_1``). The sequencer, the
compute reset bridge, the request synchronizer, the free-running ``s_axis_tvalid`` register and the
``s_axis_tready`` register run on the free-running branch ahead of it. The sequencer enables the root
gate while any of these holds:

* a beat is offered (registered ``s_axis_tvalid``),
* ``s_axis_tready`` is high,
* the synchronized register request is high,
* at the edge before, a unit was busy: a pipeline, drain or egress stage held an item, a clear pass
  ran or was pending, or the register handshake was not at rest.

Because busy is registered, a unit that is busy before an edge keeps the gate open for the edge after
it. The acknowledge level therefore always falls before the gate closes, and the divider tail always
empties. ``s_axis_tready`` is itself one of the terms and falls at least one cycle before the gate
closes, so no beat is accepted while the gated clock is stopped. The enable is an OR of four
free-running flip-flops, which keeps within the limit of three logic levels that its path allows,
because that path gets the period less the insertion delay (see Timing budgets).

``s_axis_tready`` stays high for 17 cycles after the last edge at which ``s_axis_tvalid`` was high, as
long as the ingress can take a beat, and then falls. This keeps the root gate open through short gaps
in the pixel stream, so that a beat after a gap of up to 17 cycles is taken at once, as in a
quarter-load stream. After a longer gap the gate can close, and the next beat is accepted at the third
edge at which it is offered. The free-running ``s_axis_tvalid`` register opens the gate at the first
edge, ``s_axis_tready`` rises at the second, and the beat is taken at the third.

Below the root gate every register group with an enable has its own local gate: each pipeline stage on
its valid bit, each slot word on its write strobe, each drain stage, and the register port's pin,
holding and read-data registers. The slot word gates (four a slot) sit behind one more gate, enabled by
any slot write, so that their clock pins stop with the slots between stacks. The macros are clocked from
the root-gated clock and enabled only for an access. The requirement is 90% of flip-flops behind a clock
gate. The design aims at 95% behind a local gate, because at a quarter load the root gate stays open (a
beat every 8 cycles keeps ``s_axis_tready`` high, and a beat's pixels are in flight for 12 cycles), and
every flip-flop behind the root gate alone would be clocked on every cycle.

The always-running clock is the tree from the root gate to the local gates, the local gates' clock
pins, the free-running branch and the configuration clock. Its budget is at most 15% of full-load
standard-cell power, checked by a power estimate on the first placed netlist. The budget follows from
the quarter-load target. If A is the always-running share of full-load power and the rest scales with
load, quarter-load power is about A + (1 - A) / 4 of full load. With A = 0.15 this is 0.36, inside the
0.40 target, and the target itself would be reached at A = 0.20.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run (same testbench)
     - Target
     - What draws power
   * - Full load (``+test=workload``)
     - reference
     - everything
   * - Idle (``+test=idle``)
     - at most 15%
     - free-running branch, configuration clock, leakage
   * - Quarter load (``+test=quarter``)
     - at most 40%
     - always-running clock, each stage on a quarter of the cycles, leakage

``scripts/power_ratio`` computes the power of the three runs on the routed database, with the
typical extracted parasitics, at the typical corner (1.20 V, 25 C). The cells and the SRAM macros
both have typical Liberty views, and the sign-off power check uses the same corner, so the figures
can be compared with it. Every figure is an estimate, because it rests on typical views alone, and
the bank figures also rest on the macro Liberty's scalar energy for each access.

The activity comes from a gate-level simulation of the routed netlist, written from the database,
with the same testbench and zero-delay cell models. RTL activity mapped onto the netlist is not used,
because the clock tree, the local gates' outputs and the buffers added by placement, clock tree
synthesis and repair have no RTL names, and they carry most of the idle and quarter-load power. Each
figure covers a window of its run: from the first accepted beat until the result stream is quiet
(full and quarter load), or the 20,100 idle cycles (idle).

The RTL simulation of the same runs is the reference for two counts in each window: the cycles in
which the root gate is open and the clock edges of every bank. The netlist must match both within two
edges, one at each end of the window, because a run that stops in the time step of a clock edge may
count that edge or not. The script reports for each run the standard-cell power split into clock
network, registers, logic and leakage, the banks' power and the total, and it fails when a ratio is
over its target.

Crossings
=========

``clk`` (133 MHz, 7.518 ns) and ``cfg_clk`` (50 MHz, 20 ns) are asynchronous. The only crossings are
the register handshake and the resets.

The request and acknowledge levels cross through ``tdi_sync``. The request fields (held in
``cfg_clk`` registers) and the read data (held in a ``clk`` register) are sampled only when the
synchronized level says they are stable. The compute side copies the request fields into registers of
its own at the first edge after the synchronized request rises, and decodes and performs the access
from that copy at the next edge. Every crossing path therefore runs from a flip-flop straight to a
flip-flop. The sequence and its latency are given in the interface document (section Register port).

Each crossing path carries ``set_max_delay -ignore_clock_latency`` of one compute period with
``set_false_path -hold``, never a clock group. The qualifying level needs at least two destination
clock edges, which is longer than one compute period, so the data has settled before it is sampled.

The resets reach only their bridges and, for ``rst_n``, the catch stages on ``cfg_clk``. In test mode
each of the three (``u_reset_sync``, ``u_cfg_reset_sync`` and ``u_reg_port.u_compute_reset_catch``) is
bypassed by its reset port.

Resets
======

Each domain can be reset alone. The crossing data registers (the request fields on the configuration
side and the read-data hold register on the compute side) have no reset, so a reset of either domain
never changes a word while the other domain samples it. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` (compute)
     - Asserted asynchronously and released through ``tdi_reset_sync`` on the free-running ``clk``. It
       clears the compute registers, aborts any stack and result tile, drops ``s_axis_tready`` and
       ``m_axis_tvalid``, and resets the slots and the control register. After release a clear pass
       runs (the ingress is not ready until it ends), then the ingress enters resync.
   * - ``rst_n`` seen on ``cfg_clk``
     - ``rst_n`` clears two catch flip-flops on ``cfg_clk`` at once (``tdi_reset_sync``), which release
       at the second edge after it rises, and a two-flop synchronizer on ``cfg_clk`` follows them. A
       pulse of any width, also one between two ``cfg_clk`` edges, is therefore seen, and both edges of
       the synchronized view fall on ``cfg_clk`` edges. While that view is low, the port ignores the
       acknowledge, withdraws an unacknowledged request and takes no new one, so ``reg_ack`` only ever
       changes at a ``cfg_clk`` edge. ``reg_ack`` can still rise at the first or second ``cfg_clk``
       edge after ``rst_n`` falls, and then only for an access that the compute side completed before
       its reset. After its own reset the compute side takes a request only once it has seen the
       request level low, so a withdrawn request is served again on reset register values and an
       acknowledged one is never performed twice.
   * - ``cfg_rst_n`` (configuration)
     - Asserted asynchronously and released through ``tdi_reset_sync`` on ``cfg_clk``. It drops
       ``reg_ack`` and the request level. A request that the compute side has already sampled still
       completes there, unacknowledged, and the compute domain goes on with its job.

The compute reset itself is not delayed. Only the configuration side's view of it is synchronized, and
the window of two ``cfg_clk`` edges can only complete an access that the compute side finished before
the reset.

Scan
====

The design has full scan in six chains, balanced within one flip-flop and stitched by location after
global placement. With the 6,914 flip-flops of the synthesized design a chain holds 1,152 or 1,153.
The chains run in shift mode (``test_mode`` = 1, ``scan_en`` = 1) with both clocks at 25 MHz. The
clock gates' test enable is ``scan_en``. The scan ports stand in the RTL with ``scan_out`` tied low
until stitching.

The stitching keeps these rules:

* A chain that holds ``cfg_clk`` flip-flops takes them first and passes to the ``clk`` flip-flops
  through a lockup latch (``sg13g2_dllrq_1``) clocked by ``cfg_clk``, which holds the data for half a
  period against the skew between the two trees.
* Each synchronizer's stages stay adjacent and in order within a chain, so a chain leaves a
  synchronizer only from its last stage.
* No chain ends on a synchronizer's first stage.

Floorplan
=========

Outline
-------

The outline is a 1.4 : 1 rectangle (width to height) at 54% starting utilization, which counts the
synthesized standard cells after scan replacement and the macros over the core. The cell area is
that of the synthesis of the frozen RTL (commit 931cd09), and the outline is fixed with it. The core is
inset in the die by whole sites and rows, and the die has the outline's aspect ratio. The flow takes
the die as a setting (``DIE_OUTLINE``). The RTL mended after the freeze maps to 756,070 um^2 of cells
after scan replacement, which fill the same core to 53.50%.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Sum macro, 702.83 x 136.97 um
     - 96,266.6 um^2, four: 385,066.5 um^2
   * - Weight macro, 419.95 x 136.97 um
     - 57,520.6 um^2, four: 230,082.2 um^2
   * - Macros
     - 615,148.7 um^2
   * - Standard cells after scan replacement
     - 766,911 um^2
   * - Core area at 54%
     - (615,148.7 + 766,911) / 0.54 = 2,559,370 um^2
   * - Core inset
     - 42 sites (20.16 um) west and east, 5 rows (18.90 um) south and north
   * - Die height H at 1.4 : 1
     - (1.4 H - 40.32) (H - 37.80) = 2,559,370, so H = 1,385.4 um
   * - Core on the site grid (0.48 x 3.78 um)
     - 3,957 sites x 357 rows = 1,899.36 x 1,349.46 um, 53.92%
   * - Die
     - 1,939.68 x 1,387.26 um, 1.3982 : 1

Macro block
-----------

Each lane is one row holding its sum macro and its weight macro side by side, unrotated, with a
30 um gap between them for a supply stripe. That row is 702.83 + 30 + 419.95 = 1,152.78 um wide. The
macros' pins sit on their bottom edge, with the data bits spread along it and the address, controls
and clock near the middle. Below each row a channel of 24 cell rows (90.72 um) holds the lane's
products, read-data registers, forward selects, adders and hold buffers. A bank blocks the 37 rows
(139.86 um) that it touches, so one lane is 139.86 + 90.72 = 230.58 um high, and the four lanes form
a block of about 1,153 x 922 um against the north and east core edges. This leaves a western band
746 um wide and a southern band 427 um high. The area outside the
macros is 1,947,962 um^2, so the cells fill 39% of it.

::

    +------------------------------------------------------------------------+
    |                  | SUM (0,0)                       | WGT (0,0)          |
    |  ingress         |   lane (0,0) channel                                 |
    |  coordinate      | SUM (0,1)                       | WGT (0,1)          |
    |  weight unit     |   lane (0,1) channel                                 |
    |                  | SUM (1,0)                       | WGT (1,0)          |
    |                  |   lane (1,0) channel                                 |
    |                  | SUM (1,1)                       | WGT (1,1)          |
    |                  |   lane (1,1) channel                                 |
    |  slots,          |                                                      |
    |  registers       |       sequencer, root gate      drain, egress        |
    +------------------------------------------------------------------------+
       west: pixel stream       south: register port, clocks, resets, test     east: results

The ingress, coordinate generator and weight unit sit in the western band, where the pixel stream
enters, and feed each lane channel from its west end. The register port logic and the slots sit
in the south-west next to the register port pins. The ``clk`` pin, the root gate and the sequencer sit
at the middle of the south edge. The drain and egress sit south of the macro block, next to the result
pins. Macros are placed by script in R0 or MX only, on the manufacturing grid. Because every channel
lies below its row, all eight macros are placed R0 with their pins facing the channel.

The cell row just below each lane is removed. The banks' n-well and implants reach 0.225 um below
their outline and their Metal1 starts on it, so a cell in that row would break the well and implant
rules, and the row's rail would touch the bank's Metal1. The gap from a bank's top edge to the next
row is wider than that, so no row above a lane is removed.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Ports
     - Pins
   * - West
     - pixel stream (``s_axis_*``)
     - 35
   * - East
     - result stream (``m_axis_*``), in the southern band beside the drain, because the macro block
       fills the edge above it
     - 35
   * - South
     - register port (79), ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n`` (4), test (14)
     - 97
   * - North
     - none
     - 0

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - Metal1
     - standard-cell supply rails
   * - Metal2 to Metal5
     - signal routing (the macros use up to Metal4)
   * - Metal5
     - horizontal supply stripes, which also cross the macros' Metal4 supply pins. Each stripe is
       centred in a cell row, because on a rail the Metal5 pad of the rail's via stack would stand
       0.03 um from it.
   * - TopMetal1
     - vertical supply stripes, which are the block's supply pins. The clock trunk may also use
       TopMetal1 between the stripes, with a non-default rule.
   * - TopMetal2
     - not used, left to the chip

Static IR drop is at most 2.5% per rail. The drops of the block and of the chip's grid above it add,
so the block takes 1.0%, counted from its TopMetal1 pins, and leaves 1.5% to the chip.

Clock tree
==========

The insertion delay of ``clk`` is at most 2.7 ns, which the neighbors' budgets assume. The tree is
planned for a mean of 2.40 ns at the slow corner, the table's total below, and a latest register at
2.55 ns, the mean plus ``CTS_SPREAD`` (0.10 ns) and about 0.05 ns of spread within a group, so that
0.15 ns of the limit is left for extraction and the repair stages.

Structure
---------

The tree is built by the tree stage (``flow/cts.tcl``) from the placed design, level by level from
the registers up, with every object found by query. The stage does not run the tree builder. Every
compute register behind a local gate sits eleven cells below the ``clk`` pin, twelve where a long
wire into the middle level gets a repeater, so the tree is balanced by its construction, and delay
cells only trim what the wire lengths leave.

.. list-table::
   :header-rows: 1
   :widths: 16 22 40 10 12

   * - Level
     - Cell
     - Placement
     - Fanout
     - Delay (ns)
   * - Port buffer
     - ``sg13g2_buf_16``
     - beside the ``clk`` pin on the south edge
     - 2 + free
     - 0.15
   * - Root gate
     - ``sg13g2_slgcp_1``
     - beside the port buffer, as placed
     - 1
     - 0.20
   * - Trunk
     - ``sg13g2_buf_16``, one every 340 um (two)
     - the first beside the root gate, then on the line to the upper level
     - 1 to 4
     - 0.35
   * - Upper, middle and lower distribution
     - ``sg13g2_buf_16``, ``sg13g2_buf_16``, ``sg13g2_buf_8`` (``sg13g2_buf_4`` with one load)
     - the upper buffers together at the middle level's centroid, the others beside the centroid of
       their loads, each moved to the side of a bank row where its wire is shortest
     - 4, 8, 8
     - 0.55
   * - Repeater
     - ``sg13g2_buf_16``
     - halfway along a wire into the middle level longer than 350 um, detours included
     - 1
     - 0.17
   * - Local gate
     - ``sg13g2_slgcp_1``
     - moved beside its gate buffer
     - 1 or 2
     - 0.20
   * - Gate buffer, leaf driver, leaf
     - ``sg13g2_buf_8`` or ``sg13g2_buf_16`` (``sg13g2_buf_4`` with one load), the same,
       ``sg13g2_buf_4`` or ``sg13g2_buf_8``
     - gate buffers together beside their drivers' centroid, drivers and leaves beside their loads,
       never across a bank row
     - 8
     - 0.55
   * - Allowance
     -
     - slew degradation, wire and trim delay cells
     -
     - 0.23
   * - Total, mean
     -
     -
     -
     - 2.40

A leaf is ``sg13g2_buf_4`` where its group of at most eight registers spans at most 140 um (half
perimeter), about 70 fF of pins and wire, and ``sg13g2_buf_8`` otherwise. The smaller buffer has
less than half the input capacitance, and the leaves are most of the tree's buffers. A leaf's registers and a leaf driver's
leaves never span two logic strips between bank rows, and span at most 400 um and 800 um. Leaf
drivers and gate buffers are ``sg13g2_buf_16`` where their loads span more than 500 um, and
``sg13g2_buf_4`` where they have a single load: a buffer above the leaves with one load stands
beside it, so the larger cell only adds its input capacitance and internal power. The
registers of one slot word are spread over about 900 x 300 um, bit by bit beside the read-out
multiplexers, so their leaves are the widest of the tree.

Sinks without a local gate of their own, the registers and the 16 bank clock pins behind the root
gate alone, are grouped by strip into clusters of at most 400 um. Each cluster takes a stand-in
``sg13g2_buf_8`` in the local gate's place, ``sg13g2_buf_4`` where it drives a single gate buffer. A bank clock pin is placed at its pin, not at the
bank's origin, which lies up to 350 um away.

The slot word gates (96) sit behind the slot gate. The slot gate drives two ``sg13g2_buf_16``
standing beside it, and these drive the ``sg13g2_buf_16`` middle buffers of the word gates. The slot
gate is fed from the trunk's first repeater, one stage ahead of the main upper level, because the
gate itself and the wide word groups below it take about one buffer stage more.

The free-running sinks of each clock (the root gate's enable logic, the synchronizers and the
configuration domain's free registers) hang on leaf buffers beside their registers, with delay
cells ahead of each leaf up to the mean latency of the clock's registers. The configuration clock's
three local gates get the same gate buffer, leaf driver and leaf as the compute gates.

The tree stage estimates clock wires with ``CLOCK_WIRE_RC``, 0.50 ohm/um and 0.22 fF/um at the
slow corner, fitted to the extracted arrivals of a routed tree. The platform's clock wire figure
(2.49 ohm/um) made long distribution wires look up to 0.3 ns slower than they are once routed, and
the tree balanced on it came out with its long branches early.

Channels and bank rows
----------------------

The banks block Metal1 to Metal4 and carry their supply straps on Metal5, so a clock wire between the
logic strips above and below a bank row runs left of the banks, in the western band, or through the
30 um gap between the bank columns. The banks reach the east edge of the core, so there is no
passage east of them. The tree stage measures wire with these detours. Leaves and leaf drivers never
group loads of two strips, and every tree buffer is moved to the side of a bank row where its
wires, detours included, are shortest. Placement estimates do not see the detour, so a branch left
across a row comes out late once routed. A local gate whose registers lie in several lane channels
still drives across the rows from its gate buffer.

Balance
-------

Once the levels stand, the tree stage times the tree and delays every branch that comes more than
``CTS_SPREAD`` ahead of the latest local gate group, from the root down, so that one delay cell
ahead of a distribution buffer serves every group below it. The groups still more than 0.03 ns
short of the target then get delay cells ahead of their own gate or stand-in.

Scan order
----------

Once the tree stands, the flip-flops of each scan chain are re-ordered so that consecutive
flip-flops share a leaf, or at least a local gate, where the wire allows. Starting from the stitched
order, a run of up to three flip-flops moves beside a neighbour under the same gate when that lowers
the cost of its links, which is their length plus 100 um for each link between two local gates. No
new link is longer than 150 um, so that no flip-flop's output carries a long scan wire. Every chain
keeps its flip-flops, its length within one flip-flop of the others, the configuration domain's
flip-flops and the lockup latch at the head of chain 0, each synchronizer's two stages together,
and a flip-flop with a reset at its end.

Clock network review
====================

``scripts/clock_review.tcl`` applies the clock network report and the clock interaction report of
"Timing path analysis: clock network and clock interaction" (section 1, clock network analysis, and
section 2, cross-clock-domain path analysis) to the gated compute tree and to the crossing into the
configuration domain. ``make own-checks`` runs it on the hand-off netlist, so every ``make signoff``
repeats it::

    NETLIST=build/flow/views/tdi.v sta -no_splash -exit scripts/clock_review.tcl

``SDC`` replaces the list of modes (``constraints/tdi_func.sdc constraints/tdi_shift.sdc``), and
``SPEF`` adds extracted parasitics, which change only the slack figures. Each mode is linked afresh and
its SDC is sourced, so that every exception is reported with the file, line and comment that set it.
The script prints ``clock_review:`` lines as it goes and ends in ``clock_review: PASS``, or in
``clock_review: FAIL`` with exit code 1 when any of these holds:

* a clock reaches a pin that is not a clock pin (a data, enable or reset pin, a logic input or an
  output port), and no entry of the script's list of intended loads answers it,
* a pair of unrelated clocks has a setup or hold endpoint that no exception bounds, or an untimed
  endpoint that no false path or clock group ignores,
* the tool sees a clock on an input pin that the walk did not reach, or no clock reaches a register's
  clock pin,
* a file is missing, a mode defines no clock, or a command fails.

Two clocks are related when they share their source pin. Shift mode also relates ``clk`` and
``cfg_clk``, because the tester pulses both in phase at 25 MHz. The script checks that their waveforms
are then identical.

Clock network
-------------

The walk starts at each clock's port and follows the net through buffers, delay cells, clock gates and
any logic to the endpoints. A level is the number of cells between the port and the endpoint, so the
loads of the port's own net are at level 0. The root gate is the gate with no gate above it and other
gates below it. Dummy loads are the clock tree's balancing cells, whose outputs drive nothing.

The figures below are from the hand-off netlist of the handed-off layout (run M, release 1.2,
``build/flow/views/tdi.v``). Both modes give the same counts, because the walk follows the
netlist's connections.

.. list-table::
   :header-rows: 1
   :widths: 22 16 26 14 22

   * - Endpoint type
     - ``clk``, func and shift
     - Levels
     - ``cfg_clk``, func and shift
     - Levels
   * - Root gate
     - 1
     - 1 (``u_root_gate.u_cell``)
     - 0
     -
   * - Local gates
     - 180
     - 3 to 11, behind 1 or 2 gates
     - 3
     - 0, behind no gate
   * - Tree buffers
     - 2,092
     - 0 to 14
     - 27
     - 1 to 3
   * - Delay cells
     - 24
     - 1 to 9
     - 4
     - 0 to 1
   * - Dummy loads
     - 0
     -
     - 0
     -
   * - Flip-flops
     - 6,778
     - 7 to 15
     - 131
     - 3 to 4
   * - Bank clock pins (``A_CLK``, ``B_CLK``)
     - 16
     - 13 to 15
     - 0
     -
   * - Lockup latch (``scan_lockup``)
     - 0
     -
     - 1
     - 3
   * - Flagged loads
     - 0
     -
     - 0
     -

No clock reaches a non-clock pin in either mode. The tool's own clock propagation marks no input pin
that the walk missed, and every register clock pin is reached. The list of intended loads in the
script is therefore empty. An entry names the load, the clock, the pin or port pattern and the reason,
and any flagged load without an entry is a fault.

The two ends of the ``clk`` tree, as read::

    sg13g2_slgcp_1 \u_root_gate.u_cell  (.GATE(gate_enable),
        .SCE(net21010),
        .CLK(net23045),
        .GCLK(net23043));

    sg13g2_dllrq_1 scan_lockup (.D(net25459),
        .GATE_N(net23179),
        .RESET_B(scan_lockup_reset),
        .Q(scan_lockup_q));

Clock pairs
-----------

Every pair of launch and capture clocks is classified by its endpoints. A pair is timed when its
clocks are related and it has endpoints that the clocks alone time. It is excepted when every setup
endpoint lies under a named exception. A pair of unrelated clocks with any endpoint that the clocks
alone time, at setup or at hold, is unsafe. The columns count endpoints. Bounded endpoints carry a
``set_max_delay``, and the hold column counts endpoints whose hold check is timed. Worst is the least
setup slack of the pair without parasitics. No endpoint of any pair is left untimed.

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 10 10 10 10 20

   * - Mode
     - Launch to capture
     - Class
     - Timed
     - Bounded
     - Hold
     - Worst (ns)
     - Exceptions
   * - func
     - ``clk`` to ``clk``
     - timed
     - 16,742
     - 0
     - 16,742
     - 1.092
     -
   * - func
     - ``clk`` to ``cfg_clk``
     - excepted
     - 0
     - 33
     - 0
     - 6.799
     - ``acknowledge_level``, ``read_hold``
   * - func
     - ``cfg_clk`` to ``clk``
     - excepted
     - 0
     - 47
     - 0
     - 6.786
     - ``request_fields``, ``request_level``, ``lockup_latches``
   * - func
     - ``cfg_clk`` to ``cfg_clk``
     - timed
     - 271
     - 0
     - 271
     - 8.443
     -
   * - shift
     - ``clk`` to ``clk``
     - timed
     - 14,066
     - 0
     - 14,066
     - 28.118
     -
   * - shift
     - ``clk`` to ``cfg_clk``
     - excepted
     - 0
     - 33
     - 0
     - 6.799
     - ``acknowledge_level``, ``read_hold``
   * - shift
     - ``cfg_clk`` to ``clk``
     - excepted
     - 0
     - 47
     - 1
     - 6.786
     - ``request_fields``, ``request_level``, ``lockup_latches``
   * - shift
     - ``cfg_clk`` to ``cfg_clk``
     - timed
     - 264
     - 0
     - 264
     - 18.443
     -

No pair is unsafe. The one timed hold check between the two clocks is the lockup latch's in shift mode,
which the related clocks allow. With the slow extracted parasitics of run D3 the classes and counts
were the same. That run of the review was not repeated on run M. The worst ``clk`` to ``clk`` setup
slack with extracted parasitics is +0.163 ns on run M, a figure that sign-off judges and this review
does not.

Crossings by path group
-----------------------

The crossing paths are grouped by the exception that bounds them, which is named after the SDC
variable that holds its start points. Each group in both modes carries ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, except the lockup latch in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 18 12 30

   * - Group
     - Launch to capture
     - Ends
     - Setup bound
     - Hold
     - Reason, as written in the SDC
   * - ``request_fields``
     - ``cfg_clk`` to ``clk``
     - 45
     - 7.518 ns
     - false path
     - hold still from the request level's rise until the acknowledge falls, sampled only after the
       synchronized request
   * - ``request_level``
     - ``cfg_clk`` to ``clk``
     - 1
     - 7.518 ns
     - false path
     - into the first stage of its synchronizer in the compute domain, asynchronous to the capturing
       clock
   * - ``acknowledge_level``
     - ``clk`` to ``cfg_clk``
     - 1
     - 7.518 ns
     - false path
     - into the first stage of its synchronizer in the configuration domain, asynchronous to the
       capturing clock
   * - ``read_hold``
     - ``clk`` to ``cfg_clk``
     - 32
     - 7.518 ns
     - false path
     - holds still from the acknowledge level's rise until the request falls, sampled only after the
       synchronized acknowledge
   * - ``reset_inputs`` (func)
     - port to ``cfg_clk``, ``clk``
     - 3, 2
     - 7.518 ns
     - false path
     - asserted asynchronously, reaches the first stage of its bridges
   * - ``reset_inputs`` (shift)
     - port to ``clk``, ``cfg_clk``
     - 2,678, 10
     - 7.518 ns
     - false path
     - in test mode, every register
   * - ``lockup_latches`` (func)
     - ``cfg_clk`` to ``clk``
     - 1
     - 7.518 ns
     - false path
     - the clocks are unrelated here and ``scan_en`` holds that flip-flop on its functional input
   * - ``lockup_latches`` (shift)
     - ``cfg_clk`` to ``clk``
     - 1
     - 20 ns, half the shift period
     - timed
     - the tester pulses both clocks in phase and the latch opens while ``cfg_clk`` is low

The reset group also ends on pins without a capture clock (two in functional mode, at the test-mode
bypass multiplexers that ``test_mode`` holds off, and one antenna diode in shift mode). The
script lists them under the capture clock ``none``. An excerpt of the run::

    clock_review: func request_fields     cfg_clk  clk         45  max delay 7.518, no latency      6.821  false path
    clock_review: func acknowledge_level  clk      cfg_clk      1  max delay 7.518, no latency      6.799  false path
    clock_review: func cfg_clk  clk      excepted        0      47       0      0    6.786  request_fields, request_level, lockup_latches
    clock_review: shift clk and cfg_clk are related, because the tester pulses both clocks in phase at the shift frequency
    clock_review: PASS

The review took 34 s without parasitics on run M. With the slow SPEF it took 64 s on an earlier
layout, and it was not run with parasitics on run M.

Bad inputs
----------

The cases in ``tests/cases/clock_review/`` make the script fail, each with ``TOP`` set to the case's
module and ``SDC`` to its constraints.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Findings
   * - ``crossing``
     - ``clk`` reaches the data pin ``u_sampled/D``, and both directions between ``clk`` and
       ``cfg_clk`` are unsafe (3 findings)
   * - ``clock_as_data``
     - ``clk`` reaches the data pin ``u_sampled/D``, which no intended load answers (1 finding)
   * - ``unsafe_pair``
     - ``clk`` to ``cfg_clk`` is unsafe with 1 setup and 1 hold endpoint, while ``cfg_clk`` to ``clk``
       is excepted by ``returned_stage`` (1 finding)

Timing budgets
==============

The slow corner is 1.08 V and 125 C. Setup uncertainty is 0.23 ns on ``clk`` and 0.60 ns on
``cfg_clk``, hold uncertainty 50 ps, and timing includes 5% OCV. Port delays are counted from the mean
clock arrival at the registers, so the insertion delay does not reduce the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Path
     - Arithmetic (ns)
     - Budget
   * - SRAM read into the read-data registers
     - 7.518 - 0.23 - 5.32 (clock to output, datasheet) - 0.27 (5% OCV on it) - 0.34 (scan flip-flop
       setup)
     - about 1.3 ns for wire and skew
   * - Accumulate loop
     - 7.518 - 0.23 - 0.37 (clock to Q) - 0.35 (5% OCV)
     - 6.5 ns for select, add and wire to port B
   * - Root gate enable
     - 7.518 - 2.7 (insertion delay at the limit) - 0.23 - 0.25 (gate setup) - 0.14 (5% OCV)
     - about 4.2 ns
   * - Pixel inputs and ``m_axis_tready``
     - 7.518 - 3.0 (input delay) - 0.23
     - 4.3 ns pin to register
   * - Result outputs and ``s_axis_tready``
     - 7.518 - 3.4 (output delay) - 0.23
     - 3.9 ns register to pin
   * - Register port inputs
     - 20 - 9.0 - 0.60
     - 10.4 ns
   * - Register port outputs
     - 20 - 8.0 - 0.60
     - 11.4 ns
   * - Crossing paths
     - ``set_max_delay -ignore_clock_latency``
     - 7.518 ns

The macro's clock-to-output figure is from its datasheet (``RM_IHPSG13_2P_256x32_c2_bm_bist``,
Timing Characteristics, rising output at the slow corner). The Liberty table reaches 5.40 ns at its
largest load, which the 1.3 ns must also cover. The accumulate loop does not count on the macro's
negative data setup time (about -0.8 ns), which is kept as margin.

``m_axis_tready`` drives the load enables of the egress output register and its skid entry, which
are the enables of their local clock gates. A gate samples its enable at its own clock pin, which the
tree reaches ahead of the leaves, so this path is the tightest use of the 4.3 ns input budget and is
timed against the gate's clock pin.

The SDC drives inputs with ``sg13g2_buf_4`` and loads outputs with 10 fF. Placed timing with scan
flip-flops, clock gates, 5% OCV and uncertainty must come within about 5% of the period (0.38 ns)
before the clock tree is built.

Hold on the macro inputs
------------------------

At the slow corner the macro's Liberty asks for about 0.85 ns of hold on the address and enable pins
and about 1.0 ns on the data pins (at small slews), against 0.34 to 0.40 ns at the fast corner. A
flip-flop's clock to Q covers about 0.35 ns, so every driven macro input needs hold buffers in the lane
channel. This is why port A only reads, port B only writes and the masks are tied. A lane then drives
9 pins on each port A (``A_MEN`` and the address), 41 pins on the sum macro's port B and 25 on the
weight macro's. That is 84 pins to fix, against about 240 with both ports reading and writing through
driven masks.

The flow repairs hold in the order of its causes. Shift-mode hold on the scan chains is repaired first,
with one delay cell ahead of each scan data pin, so that no functional path carries a delay for shift.
The functional repair then keeps 0.3 ns of setup slack at global route, and the ECO round swaps any
delay cell left on a path that misses setup for a smaller one where hold keeps its margin.

Throughput
==========

The testbench's sustained run prints ``FIGURE stack_cycles N``, the mean number of cycles between the
first header beats of successive 16-frame stacks with the result port always ready. The goal is at most
17,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Cycles
   * - Pixels, 16 frames x 1,024
     - 16,384
   * - Drain reads
     - 512
   * - Subtotal
     - 16,896
   * - Headers, 16 x 1
     - 16
   * - Pipeline flush, drain start and hand-off
     - 14
   * - Total, measured by the sustained run
     - 16,926
   * - Goal
     - 17,000

The divider tail and the result stream overlap the next stack, so they do not count. A clear pass is
not part of a regular stack.

Spare cells and engineering changes
===================================

The base layers hold groups of spare cells and a decap fill, so that a fault found after the base
masks are made can be fixed by a change to the metal and via layers alone. Such a change starts from
the routed database of a release, which ``make signoff`` rebuilds exactly from its commit (see
Rebuilding a release below).

Spare groups
------------

Every group holds the same eleven gates and flip-flops, chosen for the changes that a block like this
one usually needs after tape-out: a new register bit or pipeline stage, a status or control condition,
a fix to a stream's framing, and a rounding or saturation case at the drain.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Kind
     - Cell
     - Count
     - Typical use
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - a register bit, a pipeline stage or a counter bit, with reset, as every register of the block
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - a polarity fix, the inverted form of a condition
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - gating a condition, and wider AND and OR terms built from pairs
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - adding a term to an existing select, as in a register read path
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - a bypass or a hold path
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - a counter bit, a compare or an inverted polarity under control
   * - ``buf4``
     - ``sg13g2_buf_4``
     - 1
     - a repeater on a new long wire, or a stronger driver
   * - ``tielo``
     - ``sg13g2_tielo``
     - 4
     - hold the group's inputs
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
     - a constant 1 for a change, output left open

Every input of a group, the flip-flops' clock, reset, scan enable and scan data included, is tied
low by the group's ``sg13g2_tielo`` cells, at most eight inputs each, the library's fanout limit. The
flip-flops are therefore held in reset with their clocks stopped, and no spare cell switches. Every
output is left open. A spare flip-flop has no clock, so the scan stitcher, which takes flip-flops by
their clock, leaves it off the chains, and the clock tree never reaches it. A change that uses a
spare cell disconnects the inputs that it needs from the tie net and connects them to the logic.

The cells are named ``spare_c<column>_r<row>_<kind><index>``, for example ``spare_c6_r1_mux2`` or
``spare_c6_r1_flop0``, and their tie nets ``spare_c<column>_r<row>_low<index>``. They enter the
layout as ``FIRM`` instances at the end of the global placement stage (``flow/spares.tcl``), after
the placer has run and before the placement stage legalizes the cells. Their places do not depend
on the logic, and the logic keeps the global placement that it takes without them, so that
legalization moves only the few cells under a group. Groups fixed before global placement moved
every cell instead, and the clock tree built on that placement came out 0.2 ns later on average. Every spare cell but the flip-flops is ``dont_touch``, which keeps the resizer away.
The flip-flops are left free, because the clock tree builder stops on a ``dont_touch`` flip-flop.
The project's own checks of gating, clocks and scan count a flip-flop as spare only when it has a
spare name and its clock pin is held by a tie cell, and report the count apart.

Each group lies in one cell row, 67.2 um long. The groups stand at the middles of the cells of a
grid of 9 columns and 7 rows over the core, at a pitch of 211.0 x 192.8 um. A grid point that falls in
a lane's keep-out moves out of it by the shorter of two moves: to the middle of the nearest lane
channel, or west past the keep-out's edge by half a group. The five groups of the top bank row land
on the same places as those of the row below in the channel between the two top lanes, and are
dropped. Each group then takes the free row place nearest its point whose whole length is clear of
the keep-outs and of the fixed cells, so a group never overlaps a bank. This
leaves 58 groups, 638 spare gates and flip-flops (2.2% of the 28,549 logic cells of release 1.2)
and 290 tie cells, 14,735 um^2 in all.

Every point of the cell rows lies within 147.9 um of the middle of a group, measured between centers,
which is within the planned distance of 150 um. A change wires at most about 1.4 times that in
Manhattan distance, about 210 um, to its nearest group. The own check ``spare_coverage`` measures,
for each kind, the largest distance from a logic cell to the nearest group that holds the kind, and
counts the kinds.

Walking a change through the plan
---------------------------------

As an example, an option bit 2 in the control register (0x100) sets ``m_axis_tlast`` also on the
last beat of each output row (beat 16 j + 15). The control register lies in ``u_regs`` on ``clk``,
behind the crossing from the register port, so the option bit needs no synchronizer.

* Register side. The option needs one flip-flop near ``u_regs``, clocked by the control register's
  gated clock (``u_regs.u_control_gate``), with its data from ``u_regs.wdata_q[2]`` and its reset from
  the compute reset net. Reading it back adds one term to the read data's bit 2: an ``aoi21`` with an
  ``inv``, fed by the decode of the control address. The group nearest the register block holds all
  of these.
* Egress side. The egress has no row count, since the drain carries only the tile's last-beat flag
  to it. The change therefore adds a 4-bit count of the beats taken into the output register, clocked
  by the output register's gated clock, whose value while a beat is loaded is that beat's column.
  Where the count is 15 and the option is set, the change ORs a 1 into the data input of the output
  register's last flag (``u_egress.out_last_q``), so that ``m_axis_tlast`` stays registered at the
  pin. The count takes four flip-flops, three ``xor2``, a ``nand2``, a ``nor2`` and three ``inv``,
  and the compare and OR another ``nand2`` and ``nor2``, an ``aoi21`` and an ``inv``. The groups of
  columns 6 to 8 in grid rows 0 to 2 lie around the drain and egress, and the nearest three of them
  hold every one of those cells.
* Between them. The option bit crosses about 1.5 mm from the register block to the egress, with a
  ``buf4`` from a group on the way as a repeater. The wire is timed as an ordinary path of ``clk``.
* Scan. The change connects each flip-flop that it uses into a chain, its scan data input from the
  previous element's output and its scan enable from ``scan_en``, so that full scan holds. The chains
  may then differ by more than one flip-flop.

The count is why each group holds two flip-flops. With one, the change would take flip-flops from
five groups up to 400 um apart.

After the base masks are made, a change uses only spare cells and reconnects them in metal. The
flow's own ECO rounds (``flow/eco.tcl``) come before that point. They are the last placement and
routing steps of the base layers, and may add, resize and move cells.

Decap fill
----------

Free row space takes ``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells up to 200 pF. The total is a
fill amount of the order of the capacitance that the block switches in one cycle at full load (36 mW
at 1.2 V and 133 MHz is 188 pF), not a droop margin. The block's own gates and wells add to it, and
the chip's grid and package supply the rest of the charge. The detailed routing stage places them before the first route, with ``insert_decap``,
which fills the row gaps in the order of their static drop from ``analyze_power_grid``, so that the
gaps beside the clock tree's buffers and the busiest logic are filled first. A decap cell placed
beside routed pins breaks rule M1.b, which is why the fill comes before routing and the plain filler
cells after it. The decap cells are fixed, so that the ECO rounds place their cells around them,
and the ECO rounds remove only the filler cells.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Capacitance per cell, typical corner, 1.2 V
     - ``sg13g2_decap_8`` 35.5 fF, ``sg13g2_decap_4`` 17.9 fF, from ``scripts/decap_capacitance``
       (an AC simulation of the kit's transistor netlist with its typical models, an estimate that
       leaves out the wiring)
   * - Leakage per cell, typical corner
     - ``sg13g2_decap_8`` 0.79 nW, ``sg13g2_decap_4`` 0.40 nW, from the typical Liberty
   * - Planned total
     - 200 pF, about 5,700 ``sg13g2_decap_8`` or 72,000 um^2, 3.7% of the 1,947,962 um^2 outside the
       macros, with about 5 uW of leakage at the typical corner
   * - Measured
     - the figures of the release in doc/integration.rst

Rebuilding a release
--------------------

Every stage runs at a pinned thread count (``NUM_CORES``, 8), and the flow has no other source of
variation, so a build of one commit from an empty ``build/`` gives the same layout. Each release
records the MD5 checksums of its routed DEF (``build/flow/eco/tdi.def``) and of its GDS
(``build/flow/eco/tdi.gds``), and a second build from an empty ``build/`` must give the same
checksums before the release is named. The GDS is written without time stamps for that reason. The
layout also depends on the tools and the kit, so each release records the versions of OpenROAD,
Yosys, KLayout and the signoff command, and a rebuild with other versions is a new build, not a
repeat. A metal-only change then starts from the rebuilt ``build/flow/eco/tdi.odb``.

Verification
============

The reference model in ``model/tdi_model.py`` implements the numbers, framing, flags and drain above in
plain Python and produces the expected result beats for the testbench. The testbench is self-checking
and selects a run with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``workload``
     - sustained 16-frame stacks with different pixels in successive stacks, every tile bit-exact,
       ``stack_cycles``, activity for full-load power
   * - ``quarter``
     - a pixel beat every 8 cycles on average (a quarter of full load), activity for quarter-load
       power. Its gaps of up to 14 cycles stay within the ready window, so the root gate stays open.
   * - ``idle``
     - idle with clocks running, wake-up, one stack then idle with all 512 beats checked
   * - ``mixed``
     - the generated case in ``tests/cases`` (rotation, sub-pixel offsets, partly outside tile,
       header-only last frame)
   * - ``stalls``
     - one-cycle and long result stalls, including a stall at the end of a drain
   * - ``framing``
     - early and missing ``s_axis_tlast``, stray beats, bad slot, header-only and outside-tile last
       frames, restart and orphan frames
   * - ``overflow``
     - weight-plane overflow, wrap and saturation
   * - ``compute_reset``
     - ``rst_n`` alone at many offsets in mid-traffic, with an access in the first cycle after
   * - ``config_reset``
     - ``cfg_rst_n`` alone at many offsets in mid-traffic, with an access in the first cycle after
   * - ``registers``
     - every register field, back-to-back writes while idle, sticky bits
   * - ``vectors``
     - extreme vectors and origins, coordinates that wrap modulo 2^32
