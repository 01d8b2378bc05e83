Passionflower-WRP interface
===========================

This page gives what is seen at every port and register of ``wrp``, with the outcome wherever
two requests can meet on one address or resource. Formats of the mesh, the planes and the stream
are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - core_clk
     - core reset, active low, released synchronously, at least 8 cycles
   * - ``hclk``
     - in
     -
     - AHB clock, 400 MHz, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - hclk
     - AHB reset, active low, released synchronously, at least 4 cycles
   * - ``m_axi_ar*``
     - out
     - core_clk
     - read address: ``arvalid``, ``araddr[39:0]``, ``arlen[7:0]``, ``arcache[3:0]``, ``arprot[2:0]``; ``arready`` in
   * - ``m_axi_r*``
     - in
     - core_clk
     - read data: ``rvalid``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``; ``rready`` out
   * - ``m_axis_*``
     - out
     - core_clk
     - stream: ``tvalid``, ``tdata[127:0]``, ``tlast``, ``tuser[3:0]``; ``tready`` in
   * - ``sb_frame_start``, ``sb_eye``
     - in
     - core_clk
     - one-cycle frame start pulse and the eye it is for
   * - ``sb_region_swap``
     - out
     - core_clk
     - one-cycle pulse when a frame start applies a committed configuration
   * - ``sb_frame_done``
     - out
     - core_clk
     - one-cycle pulse after the frame's last beat is accepted
   * - ``ahb_*``
     - in/out
     - hclk
     - AHB-Lite slave: ``hsel``, ``haddr[13:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hrdata[31:0]``, ``hresp`` out
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in/out
     -
     - scan chains (stitched in layout)

The AXI master uses one ID, INCR bursts of 32-byte beats and in-order data. ``araddr`` is
32-byte aligned. The stream and sideband follow the AXI4-Stream valid/ready rules: ``tvalid``
never falls before ``tready``, and ``tdata``, ``tlast`` and ``tuser`` hold while waiting.

Registers
---------

Only 32-bit accesses (``hsize`` = 2) are defined. Any other size gets an ERROR response and
changes nothing. Unlisted addresses read 0 and ignore writes. Writes to ``STATUS`` and
``CORE_STATUS`` are ignored and get OKAY without wait states, also with the core in reset. Bits
not listed read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - W, reads 0
     - [0] ``COMMIT``: write 1 to copy the working set into the pending snapshot
   * - 0x004
     - ``STATUS``
     - R
     - [0] ``PENDING``, [1] ``CORE_IN_RESET`` (synchronized), [2] ``COPY_BUSY``
   * - 0x008
     - ``CORE_STATUS``
     - R, needs the core
     - [0] ``FRAME_BUSY``, [1] ``EYE`` (the ``sb_eye`` of the last frame start taken, 0 after a core reset), [2] ``AXI_ERROR``, [3] ``OVERRUN``, [4] ``BOX_OVERFLOW``, [5] ``CONFIG_VALID``,
       [6] ``STREAM_STALL``
   * - 0x010
     - ``FRAME``
     - RW
     - [5:0] ``TILES_X``, [13:8] ``TILES_Y`` (1 to 32 each)
   * - 0x014
     - ``AXI``
     - RW
     - [3:0] ``ARCACHE``, [6:4] ``ARPROT``
   * - 0x020, 0x024, 0x028
     - ``PLANEs_SIZE``
     - RW
     - [11:0] width, [27:16] height of plane s (at least 1)
   * - 0x030, 0x034, 0x038
     - ``PLANEs_STRIDE``
     - RW
     - [19:5] row stride of plane s in bytes
   * - 0x040, 0x060
     - ``EYEe_MESH``
     - RW
     - [6:0] ``MESH_FIRST``, [13:8] ``MESH_CELLS_X`` of eye e
   * - 0x044 + 8s, 0x064 + 8s
     - ``EYEe_BASEs_LO``
     - RW
     - [31:5] plane s base address bits 31:5, eye e
   * - 0x048 + 8s, 0x068 + 8s
     - ``EYEe_BASEs_HI``
     - RW
     - [7:0] plane s base address bits 39:32, eye e
   * - 0x080, 0x090
     - ``EYEe_FOVEA``
     - RW
     - [5:0] X0, [13:8] Y0, [21:16] X1, [29:24] Y1 in tiles, X1 and Y1 exclusive
   * - 0x084, 0x094
     - ``EYEe_MID``
     - RW
     - the mid ring rectangle, as ``FOVEA``
   * - 0x1000 to 0x1FFF
     - ``MESH``
     - RW, needs the core
     - mesh RAM word w at 0x1000 + 16w, its 32-bit part k (bits 32k+31:32k) at + 4k

``CORE_STATUS`` is kept in the core and reaches the read data through two ``hclk`` flops, so a
read shows a change in the core a few ``hclk`` cycles late. What sets and clears its sticky flags
is given in the specification (sections Frame control, Tiles, regions and planes, and Stream).

The configuration registers (0x010 to 0x094) are the working set. Reads return the working set,
not the configuration the core is using. They have no reset, so software writes all of them
before the first commit.

Mesh writes go to a 128-bit staging register in the AHB domain. Writing part 3 of a word sends
the whole staged word to the RAM, so part 3 is written last. The staging register is shared by
all words and changes only with mesh writes. Parts 0 to 2 may be written in any order, and its
contents after a reset are not specified. Parts 0 to 2 are written without wait states. A write
of part 3 and every mesh read wait until the core has done the access, at most 12 ``hclk``
cycles. A mesh read returns the requested part of the word as it is in the RAM.

Wait states and errors
----------------------

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states
     - Response
   * - register read or write, staging writes
     - none
     - OKAY
   * - ``COMMIT`` while no copy runs
     - none
     - OKAY
   * - ``COMMIT`` during a copy (``STATUS.COPY_BUSY``)
     - until the copy ends, at most 12 cycles
     - OKAY
   * - mesh part 3 write, mesh read
     - until done, at most 12 cycles
     - OKAY
   * - ``CORE_STATUS`` read, mesh part 3 write, mesh read, with the core in reset
     - none, or until the reset is seen
     - ERROR
   * - access with ``hsize`` other than 2
     - none
     - ERROR, nothing written

A part 3 mesh write that a reset cuts short may or may not have reached the RAM. After a core
reset or an AHB reset, software writes the word again.

An ERROR response takes the usual two cycles (``hresp`` high with ``hreadyout`` low, then both
high).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register write during a copy
     - taken at once. The copy reads the pending snapshot, never the working set.
   * - ``COMMIT`` against a frame start
     - if the commit completes before the AHB side grants the copy, the frame uses it.
       Otherwise it waits for the copy to end and stays pending for the next frame start.
   * - two commits before a frame start
     - the second replaces the first.
   * - frame start while a frame runs
     - ignored, and ``CORE_STATUS.OVERRUN`` is set.
   * - frame start without a commit since the last one was applied
     - the frame runs with the active configuration and ``sb_region_swap`` stays low.
   * - mesh access against the scheduler's mesh reads
     - the scheduler goes first. The access takes the next cycle in which the scheduler does not
       read, at most three cycles later.
   * - mesh write while a frame uses that eye's cells
     - order free: a tile reads the old or the new word.
   * - AXI read response SLVERR or DECERR
     - the beat is used as received, the frame goes on, ``CORE_STATUS.AXI_ERROR`` is set.
   * - ``CORE_STATUS`` read while a flag changes in the core
     - order free: the read returns the value from before or after the change.
   * - core reset during a frame
     - the frame ends at once with no ``sb_frame_done``. Outstanding bursts are dropped by
       both ends. The last committed configuration is pending again on the AHB side.
   * - AHB reset during a pending commit
     - the commit is cancelled unless the copy was already granted, in which case it completes
       whole.
   * - core reset during the copy handshake
     - the copy is abandoned and the configuration is pending again (above).
