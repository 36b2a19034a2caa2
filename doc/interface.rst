=====================
Deveron-TDI interface
=====================

Deveron-TDI (level and module ``tdi``) takes frames on a pixel stream, returns one 32 x 32 tile a stack
on a result stream, and is configured through a register port. Both streams are AXI4-Stream on the
compute clock ``clk``, and the register port is a request and acknowledge handshake on the
configuration clock ``cfg_clk``. The two clocks are asynchronous. This document gives everything you
can observe at the ports and registers. The arithmetic that turns pixels into results is given in the
Deveron-TDI specification (sections Numbers and Bank layout).

Ports
=====

In functional mode you hold ``test_mode`` and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 12 10 36

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - compute clock, 133 MHz (7.518 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - compute reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - configuration clock, 50 MHz (20 ns)
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - configuration reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - west
     - header or pixel beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - beat offered
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a frame
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - east
     - two results
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - result beat offered
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a tile
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - sink accepts the beat
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - request
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``cfg_clk``
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - acknowledge, one cycle per request
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - read data
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - 1 in scan shift, bypasses the reset bridges
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 1 in scan shift, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 6
     - ``clk``, ``cfg_clk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - ``clk``
     - south
     - scan chain outputs, tied low in the RTL and meaningless in functional mode

All stream and register ports are registered next to their pins, except ``m_axis_tready``, which
drives the load enables of the egress output register and its skid entry directly.

Pixel stream
============

A frame is one header beat followed by 512 pixel beats, with ``s_axis_tlast`` on the last pixel beat.
A header beat with ``s_axis_tlast`` is a frame without pixels. A stack is a run of frames that starts
with a header whose first flag is set and ends with a frame whose last flag is set.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 31
     - marker
     - 1 in every header
   * - 30
     -
     - ignored
   * - 29:19
     - Y0
     - row of the frame's tile origin on the sensor (0 to 2047)
   * - 18:8
     - X0
     - column of the frame's tile origin on the sensor (0 to 2047)
   * - 7
     -
     - ignored
   * - 6
     - last
     - the frame closes the stack
   * - 5
     - first
     - the frame opens a stack, whose output origin is this X0, Y0
   * - 4:0
     - slot
     - motion-vector slot of the frame

.. list-table:: Pixel beat
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - 31:28
     - 0
   * - 27:16
     - second pixel (odd index), unsigned
   * - 15:12
     - 0
   * - 11:0
     - first pixel (even index), unsigned

Pixels are in raster order. Pixel p (0 to 1023) is in beat p / 2 and sits at source column p mod 32 and
source row p / 32. The block ignores bits 31:28 and 15:12 of a pixel beat, but you must keep bit 31 at
0, because during resync a beat with bit 31 and bit 5 set is taken as a header.

Flow control
------------

At full rate the block accepts one pixel beat every second cycle, and a header beat in one cycle.
``s_axis_tready`` comes from a register and is low in these cases:

* while ``rst_n`` is low, and from its release until the clear pass that follows has ended,
* during any other clear pass, and from the clear or the restarting first header until that pass
  begins,
* while enable is 0 and the ingress is at header position or in resync,
* from the last beat of a frame with the last flag until the stack hand-off (the drain's final clear
  write is done and its last read has left the read-data registers),
* while a clear waits for a drain to finish,
* from the 18th edge after the last edge at which ``s_axis_tvalid`` was high, until a beat is offered
  again,
* for the cycle after each accepted beat, except between pixel beats in the middle of a frame that
  does not carry the last flag, while enable is 1. After an early ``s_axis_tlast`` in such a frame,
  ``s_axis_tready`` is free in the next cycle,
* whenever the four-entry beat queue could not take both the beat in flight and the next one.

A beat offered while ``s_axis_tready`` is low only because no beat was offered for 17 cycles is
accepted at the third edge at which it is offered. A beat offered within those 17 cycles meets
``s_axis_tready`` still high.

Framing
-------

The block frames by count. A frame ends at its 512th pixel beat or at an earlier beat with
``s_axis_tlast``. A missing ``s_axis_tlast`` on beat 512, or an early one, sets the framing bit. At
header position a beat without the marker is accepted, discarded and sets the framing bit, and the
ingress stays at header position. The outcome of each irregular frame is listed in the specification
(section Jobs, flags and errors).

Resync
------

After a compute reset and after a clear, the ingress accepts and discards every beat until one with
bit 31 = 1 and first = 1, which it takes as a header. Status bit resync is set while it waits.

Result stream
=============

A tile is 512 beats, row 0 first. Within row j (0 to 31), beat k (0 to 15) carries columns 2k and
2k + 1. Beat number 16 * j + k carries ``m_axis_tlast`` when it is 511.

.. list-table:: Result beat
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - 31:16
     - result of column 2k + 1, unsigned 12.4
   * - 15:0
     - result of column 2k, unsigned 12.4

``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` hold until the beat is accepted. The block
can offer a beat in every cycle. When you hold ``m_axis_tready`` low, the drain stops behind the
output register and one skid entry, and no beat is lost or repeated. ``m_axis_tdata`` has no meaning
while ``m_axis_tvalid`` is low.

Register port
=============

Handshake
---------

A transfer completes in the ``cfg_clk`` cycle in which ``reg_req`` and ``reg_ack`` are both high. You
raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold all four until that cycle.
``reg_ack`` is a register and is high for exactly one cycle per request. For a read, ``reg_rdata`` is
loaded in the cycle in which ``reg_ack`` rises and holds until the next read completes. It has no
reset. A write has taken effect on the compute side before ``reg_ack`` rises. A request present in the
cycle after ``reg_ack`` is a new request. The latency is not fixed, so you wait for ``reg_ack``.

The cycle-level sequence for one request is as follows. Edges are ``cfg_clk`` rising edges unless
noted.

#. At edge 0 the pin registers sample ``reg_req`` high with its fields.
#. At edge 1, if the port is idle, its synchronized acknowledge is low and it sees the compute side
   out of reset, the holding registers take the fields and the request level rises. Otherwise the
   request waits at the pins.
#. The request level crosses a two-flop ``tdi_sync`` on ``clk``. At the first ``clk`` edge after the
   synchronized level rises, the compute side copies the request fields into its own registers. At the
   next ``clk`` edge it performs the access once. A write updates its register, a read loads the
   read-data hold register, and the acknowledge level rises.
#. The acknowledge level crosses a two-flop ``tdi_sync`` on ``cfg_clk``. At the first edge after the
   synchronized acknowledge rises, ``reg_ack`` goes high for one cycle, ``reg_rdata`` is loaded for a
   read, and the request level falls.
#. The transfer completes at the end of the ``reg_ack`` cycle.
#. The falling request level crosses to ``clk``, the compute side drops the acknowledge level at the
   first ``clk`` edge after the synchronized request falls, and that level crosses back. The holding
   registers take the next request at the first edge after the synchronized acknowledge has fallen.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Interval
     - ``cfg_clk`` cycles
   * - ``reg_req`` sampled high to ``reg_ack`` high, fewest and most
     - 5 and 6 (6 only for a request already present in the cycle after the previous ``reg_ack``)
   * - ``reg_ack`` high to the next request's holding-register load, fewest and most
     - 3 and 4

Which of the two figures applies depends on the phase between the clocks. The figures are those of
the RTL, in which a synchronizer never resolves late. In silicon a synchronizer can take one more
cycle of its own clock when its input changes close to an edge, so you always wait for ``reg_ack``.

Register map
------------

Addresses are word addresses. ``SLOTS`` is 24 by default. Writes to read-only or unmapped words are
ignored and still acknowledged, and unmapped words read 0. Reads have no side effects. Every reset
value below is set by ``rst_n``. ``cfg_rst_n`` changes no register.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 8 10 44

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Content
   * - 4s + 0
     - slot s ``ox``
     - 31:0
     - RW
     - 0
     - x offset, signed, 16 fraction bits
   * - 4s + 1
     - slot s ``oy``
     - 31:0
     - RW
     - 0
     - y offset, signed, 16 fraction bits
   * - 4s + 2
     - slot s ``cos``
     - 17:0
     - RW
     - 0
     - signed, 16 fraction bits. Bits 31:18 read as copies of bit 17 and ignore writes.
   * - 4s + 3
     - slot s ``sin``
     - 17:0
     - RW
     - 0
     - as ``cos``
   * - 4 ``SLOTS`` to 0x0FF
     - none
     -
     - RO
     - 0
     - slots at or above ``SLOTS``
   * - 0x100
     - control
     - 0
     - RW
     - 0
     - enable
   * - 0x100
     - control
     - 1
     - WO
     - 0
     - clear. Writing 1 starts a clear. Reads 0.
   * - 0x101
     - status
     - 12:0
     - RO, W1C
     - 0x15
     - see below
   * - 0x102
     - stacks
     - 31:0
     - RO
     - 0
     - count of drained stacks, incremented when a tile's ``m_axis_tlast`` beat is accepted, wraps
   * - 0x103
     - identification
     - 31:8
     - RO
     - 0x544449
     - "TDI"
   * - 0x103
     - identification
     - 7:0
     - RO
     - ``SLOTS``
     - number of slots
   * - 0x104 to 0xFFF
     - none
     -
     - RO
     - 0
     - unmapped

Bits not listed read 0.

.. list-table:: Status (0x101)
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bit
     - Name
     - Access
     - Set while, or set by
   * - 0
     - busy
     - RO
     - a stack is open, the drain runs, a clear pass runs, or any pipeline, drain or egress stage holds
       an item
   * - 1
     - stack open
     - RO
     - from the header that opens a stack until the end of its last frame at the ingress
   * - 2
     - clear pass
     - RO
     - a clear pass runs, or a clear or a restarting first header waits for the pixels in flight to
       finish their writes before it
   * - 3
     - drain running
     - RO
     - from the end of a last frame at the ingress until the tile's ``m_axis_tlast`` beat is accepted
   * - 4
     - resync
     - RO
     - the ingress waits for a first header. A clear sets it when its pass ends. After a compute reset
       it is set during the pass.
   * - 8
     - framing
     - W1C
     - missing or early ``s_axis_tlast``, or a beat without marker at header position
   * - 9
     - restart
     - W1C
     - a first header while a stack is open
   * - 10
     - orphan
     - W1C
     - a header without first while no stack is open
   * - 11
     - slot
     - W1C
     - a header with slot at or above ``SLOTS``
   * - 12
     - weight overflow
     - W1C
     - a carry out of a weight-plane adder

The status reset value 0x15 holds during the clear pass that follows a compute reset (busy, clear pass,
resync). When the pass has ended the status reads 0x10. The busy, stack open, clear pass, drain running
and resync bits are registered, so a read returns them as they stood one ``clk`` cycle before the compute
side performs it. The sticky error bits are read as they stand.

Slots and frames
----------------

A header reads its slot in the ``clk`` cycle after its beat is accepted, and the frame keeps a copy of
the four words until it ends. A slot word written in that cycle or later takes effect for later frames
only. Because the four words are written by four requests, a header can see a mix of old and new
words. To avoid that, write a slot only while no header that names it can arrive, for example by
loading the next frame's vector into a slot that the current frame does not use.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Port
     - ``rst_n`` low (compute reset)
     - ``cfg_rst_n`` low (configuration reset)
   * - ``s_axis_tready``
     - low at once, and after release until the clear pass has ended and enable has been written 1.
       The ingress then starts in resync.
     - unchanged
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - low at once. The tile in progress is abandoned without its ``m_axis_tlast`` beat, and you must
       discard its partial beats.
     - unchanged
   * - ``reg_ack``
     - can still rise at the first or second ``cfg_clk`` edge after ``rst_n`` falls, only for an access
       that the compute side completed before the reset. Then low up to and including the third
       ``cfg_clk`` edge after release. It changes only at ``cfg_clk`` edges, and a pulse between two
       edges acts like a longer one.
     - low at once
   * - ``reg_rdata``
     - holds its value
     - holds its value, except that a ``cfg_rst_n`` within a read's ``reg_ack`` cycle leaves that read's
       data (unknown until the first read after power-up)
   * - ``reg_req`` and fields
     - a request is held and served after the reset ends
     - ignored while low
   * - registers
     - every register returns to its reset value
     - unchanged

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource. Where the order
is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Slot write landing in the ``clk`` cycle after a header naming that slot is accepted
     - the frame uses the old word, later frames the new one
   * - Slot write landing before that cycle
     - the frame uses the new word
   * - Slot write during a frame that uses the slot
     - the frame keeps its copy and is unaffected
   * - Enable written 0 during a frame
     - the frame completes, also one whose header was accepted before the write took effect (such as a
       restarting header waiting for its clear pass), then the ingress stops at header position. An
       open stack stays open and busy stays set.
   * - Enable written 0 during a drain
     - the drain and the result stream complete, the next header waits
   * - Enable written 1 during resync
     - the ingress resumes discarding until a first header
   * - Clear during a stack, no drain running
     - the stack and frame are abandoned, pixels in flight finish their writes, a clear pass runs, then
       resync. No tile is produced. The rest of the frame is discarded by resync. A beat accepted while
       the clear takes effect, before ``s_axis_tready`` falls, is discarded with the stream, a first
       header included.
   * - Clear during a drain
     - held until the tile's ``m_axis_tlast`` beat is accepted, then as above. The tile is complete.
   * - Clear during a clear pass (after a reset, a restart or a clear)
     - ignored. The running pass ends normally.
   * - Clear after a restarting first header, while pixels in flight finish their writes before its
       clear pass (status bit clear pass already set)
     - acts as a clear. The restarting header is discarded with the rest of the stream, and after the
       pass the ingress enters resync.
   * - Clear and enable in one write
     - both act
   * - First header while a stack is open
     - the open stack is dropped without a tile, a clear pass runs, then the frame opens a new stack
   * - Status write of 1 to a sticky bit in the cycle in which its event recurs
     - the bit stays set
   * - Back-to-back register requests
     - served one at a time, in order. A read after a write to the same word returns the written
       value.
   * - Stacks count read as a tile completes
     - returns the count in the ``clk`` cycle of the access, before or after the increment, and the
       order is free
   * - Request completed on the compute side just before ``rst_n`` falls
     - ``reg_ack`` can still rise at the first or second ``cfg_clk`` edge after the fall. The access has
       happened once, and the reset then returns the register to its reset value. If ``reg_ack`` has not
       risen by then, the request is served again after the reset, as in the next row.
   * - Request in flight when ``rst_n`` falls, not yet completed
     - not acknowledged during the reset, served again after it ends, on reset register values
   * - Request raised while ``rst_n`` is low, or in the first ``cfg_clk`` cycle after release
     - served after the compute side has left reset, with a normal acknowledge
   * - Request in flight when ``cfg_rst_n`` falls
     - not acknowledged. If the compute side had sampled it, it completes there. You repeat it after
       the reset. A repeated clear either meets the first clear pass and is ignored or runs a second
       pass.
   * - Request in the first ``cfg_clk`` cycle after ``cfg_rst_n`` is released
     - taken once the synchronized acknowledge of any earlier request is low, then served normally
   * - Pixel beat offered in the first ``clk`` cycle after ``rst_n`` is released
     - not accepted. It waits until the clear pass has ended and enable is 1, and resync then discards
       it unless it is a header with first set.
   * - Pixel beat offered in the first cycle after ``cfg_rst_n`` is released
     - unaffected, the streams run on
   * - ``rst_n`` during a clear pass
     - the pass starts again after release
   * - ``m_axis_tready`` low on the last beats of a drain
     - the drain and the next stack wait. The next header is accepted only after the last read has
       left the read-data registers, and no result is overwritten.
