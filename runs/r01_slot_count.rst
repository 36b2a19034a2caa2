Slot count from the first synthesis
===================================

The number of motion-vector slots is the design's sizing parameter, and the requirements estimate the
block at about 30,000 cells. The first synthesis of the full RTL (commit 5094132, flow/config.mk, slow
Liberty, ABC on its delay script) was repeated with ``SLOTS`` given as a top-level parameter, and the
mapped cells were counted without the buffers and tie cells that ABC adds for fanout.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Cells
     - Buffers and ties
     - Logic cells
     - Chip area (um2, macros included)
   * - 8
     - 33,846
     - 9,182
     - 24,664
     - 1,098,039
   * - 16
     - 37,935
     - 10,687
     - 27,248
     - 1,171,069
   * - 22
     - 39,482
     - 11,059
     - 28,423
     -
   * - 23
     - 40,233
     - 11,302
     - 28,931
     -
   * - 24
     - 42,108
     - 11,824
     - 30,284
     - 1,252,270

Each slot costs about 100 flip-flops and 330 to 380 logic cells, including its share of the read
multiplexer. ``SLOTS`` = 24 comes nearest 30,000 logic cells, so it is the default from here on. It
allows stacks of up to 24 frames with distinct vectors and changes neither the throughput nor the
function. With all cells counted, every setting lies above the estimate; the buffer count follows
the fanout repair of the mapper and is not a property of the RTL.
