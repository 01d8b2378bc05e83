Passionflower-WRP specification
===============================

The warp resampler reads the ISP's full, half and quarter resolution planes over an AXI4 read
master and writes warped pixels to the compositor over AXI4-Stream. It works on output tiles of
32 x 16 pixels. For each tile the scheduler picks a region and a source plane, fetches the source
bounding box into one half of a double-buffered tile buffer, and four bilinear lanes then filter
that box while the next box is fetched into the other half. The block is one flat hard macro,
level ``wrp``, closed at 1.0 GHz in ASAP7. One instance serves both eyes in turn.

This page fixes every format and rule, so that the reference model (``model/``) and the RTL
agree bit for bit. What is seen at the ports and registers is in the interface specification.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - everything except the AHB slave
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB slave, configuration registers, commit handshake

Functional mode is specified at these two periods only. The minimum reset lengths and the wait
bounds below are derived for them.

The two clocks are asynchronous. Each domain has its own active-low reset, ``core_rst_n`` and
``ahb_hresetn``. Both may be asserted at any time and are released synchronously to their own
clock, so an access in the first cycle after release is taken. Inside, each reset is used
directly as a synchronous reset in its own domain (no ASAP7 scan flop has an asynchronous reset).
A two-flop synchronized copy of each reset goes to the other domain where that domain must know.

Minimum reset lengths are 8 ``core_clk`` cycles for ``core_rst_n`` and 4 ``hclk`` cycles for
``ahb_hresetn``. Both are long enough for the other domain's two-flop synchronizer to see the
reset (8 ns and 10 ns against the other clock's 2.5 ns and 1.0 ns). Once released, a reset stays
high for at least one cycle of its own clock. A shorter release is seen by the other domain's
synchronizer but not by its own domain.

Datapath registers, the configuration registers and the active configuration are data and have
no reset. From the first edge of its own clock in reset, a domain's handshake outputs are
inactive (``m_axi_arvalid``, ``m_axi_rready``, ``m_axis_tvalid``, ``sb_region_swap`` and
``sb_frame_done`` low in core reset, ``ahb_hreadyout`` high and ``ahb_hresp`` low in AHB reset),
so no port accepts a transfer.

Clock gating
~~~~~~~~~~~~

Clock gates are ICG cells behind ``wrp_clock_gate``, with the test enable on ``scan_en``.
They sit only in front of storage without a reset (working set, pending snapshot, active
configuration, datapath registers), and a gate never opens for reset, so that storage is never
written during a reset. No register with a reset is behind a gate, so every control register
sees its reset whatever the gate enables do, and no gate enable depends on an asynchronous
reset edge. ``scan_mode`` high blocks the cross-domain reset flags, so that capture in test mode
stays inside one domain.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone ends any frame at once. Outstanding AXI read bursts are dropped by both ends,
since ``core_rst_n`` is also the ARESETn of the NoC port and the reset of the stream partner. The
active configuration is marked invalid. The AHB side sees the reset through its synchronizer and
offers the last committed configuration again as pending (if any commit was made since the last
AHB reset), so the first frame start after the reset runs with the last committed configuration.
While the AHB side sees the core in reset, accesses that need the core (mesh window, core
status) get an ERROR response. The AHB side sees a core reset end at most three ``hclk`` cycles
after ``core_rst_n`` rises. Until then ``STATUS.CORE_IN_RESET`` reads 1 and accesses that need
the core get ERROR. During a core reset, ``STATUS.PENDING`` can read 0 until the AHB side sees
the reset. From then on it reads 1 if a commit was made since the last AHB reset.

An AHB reset alone clears the pending flag, which cancels a commit that the core had not yet been
granted. The configuration registers and the pending snapshot keep their contents. The core keeps
its active configuration and finishes the running frame. A copy that the core had been granted
before the reset completes whole, because the snapshot cannot change during an AHB reset.

Configuration and commit
------------------------

Software writes the configuration registers (the working set ``W``) at any time. Writing 1 to
``CTRL.COMMIT`` copies the whole working set into the pending snapshot ``P`` in one ``hclk``
cycle and sets the pending flag. The working set keeps its values, so a driver may rewrite only
the registers that change from frame to frame (the region tables). A later commit replaces the
pending snapshot.

At a frame start the core takes the snapshot through a four-phase handshake:

#. The core raises ``copy_req``.
#. The AHB side sees it through its synchronizer, raises ``copy_ack``, captures ``grant`` (the
   pending flag at that edge) and clears the pending flag. ``P`` cannot change while
   ``copy_ack`` is high, because a commit write then waits.
#. The core sees ``copy_ack`` through its synchronizer. If ``grant`` is set it copies ``P`` into
   its active configuration in one cycle and pulses ``sb_region_swap``. It then lowers ``copy_req``
   and the frame begins.
#. The AHB side sees ``copy_req`` fall and lowers ``copy_ack``. A waiting commit then completes.

``grant`` has no reset and is written only at the rise of ``copy_ack``, so the core samples a
stable value even when ``ahb_hresetn`` falls during the handshake. The core raises ``copy_req``
only while it does not see the AHB side in reset. A frame start that finds the AHB side in reset
gives the copy up at once, and one whose request sees the reset for three cycles without
``copy_ack`` gives it up then. Either way the frame starts with the active configuration, and a
commit made after the AHB reset stays pending for the next frame start. The next copy request
waits until ``copy_ack`` has fallen.

A commit write waits at most 12 ``hclk`` cycles, and a mesh access at most 12 ``hclk`` cycles
(three ``hclk`` synchronizer cycles each way, three ``core_clk`` cycles of synchronizer, at most
three cycles for the mesh RAM or the copy). No AHB transfer waits longer.

Handshake guards
~~~~~~~~~~~~~~~~

Each side ignores some synchronized handshake levels for a while after a reset, because a level
that the reset cut may still be on its way. The table gives each guard's margin with every
crossing at its bound in the functional SDC (1000 ps for the handshake levels, 2000 ps from
``ahb_hresetn`` and ``core_rst_n`` to the other domain's reset flag), each reset at its minimum
length, and a flag that may also arrive with no delay. Times count from the clock edge that
launches the reset.

.. list-table::
   :header-rows: 1

   * - Guard
     - Level that may be stale
     - Margin at the bounds
   * - The core gives up a raised copy request only after seeing the AHB reset flag in three
       consecutive cycles
     - ``copy_ack`` raised at the last ``hclk`` edge before the AHB reset
     - it reaches its first stage by the second ``core_clk`` edge after the flag's, with 1.0 ns
       to spare
   * - The core raises ``copy_req`` only while the AHB reset flag is low, and the AHB side acts
       on its synchronizers from the third ``hclk`` cycle after its reset
     - ``copy_req`` given up, and ``mesh_ack`` lowered, during the AHB reset
     - ``copy_req`` falls by 8.0 ns and ``mesh_ack`` by 9.5 ns. They reach the ``hclk`` first
       stages by 9.0 and 10.5 ns, before the first sample after the reset at 12.5 ns
   * - ``MACC_SETTLE``: after a core reset the core waits until ``core_ready`` and
       ``mesh_req`` seen low
     - ``mesh_req`` raised just before the AHB side sees the core reset
     - it rises by 7.0 ns and reaches the first stage by 8.0 ns, before the first sample after
       the reset at 9.0 ns
   * - After a core reset the core raises ``copy_req`` only with ``core_ready`` and
       ``copy_ack`` seen low
     - ``copy_ack`` granted to a request that the core reset cut
     - it rises by 7.0 ns and reaches the first stage by 8.0 ns, before the first sample after
       the reset at 9.0 ns

``core_ready`` itself rests on no delay. The core's handshake synchronizers are cleared by its
reset, and from the second cycle after the release both stages hold samples taken after it.

Frame control
-------------

``sb_frame_start`` is a one-cycle pulse in ``core_clk``, and ``sb_eye`` is sampled with it. A
frame start is taken when the core is idle. It selects that eye's mesh cells, plane bases and
region table. If the active configuration is invalid after the copy step (no commit since the
core reset), the frame start is dropped and ``CORE_STATUS.CONFIG_VALID`` reads 0. A frame start
that is dropped was taken first, so it sets ``EYE`` and clears the sticky flags. A frame start
while a frame runs is ignored and sets ``CORE_STATUS.OVERRUN``.

The core walks the output tiles in raster order, ``tx`` fastest. ``sb_frame_done`` is high in
the second ``core_clk`` cycle after the edge that accepts the frame's last beat. The core is
idle again in the cycle in which ``sb_frame_done`` is high, so a frame start in that cycle is
taken. Frame starts sampled at the accepting edge and at the next edge are ignored and set
``OVERRUN``. The sticky flags in ``CORE_STATUS`` (AXI error, overrun, box overflow, stream
stall) are cleared when a frame is taken or the core is reset, and hold until then.

An AXI read response other than OKAY still delivers its beat, which is written to the tile
buffer as received. The frame goes on and ``CORE_STATUS.AXI_ERROR`` is set.

Tiles, regions and planes
-------------------------

The output frame is ``TILES_X`` x ``TILES_Y`` tiles of 32 x 16 pixels. A tile at ``(tx, ty)``
is in the fovea (region 0) when ``FOV_X0 <= tx < FOV_X1`` and ``FOV_Y0 <= ty < FOV_Y1``, else in
the mid ring (region 1) when inside the ``MID`` rectangle, else in the periphery (region 2).
Region ``r`` prefers plane ``r``: plane 0 is full resolution, plane 1 half, plane 2 quarter. The
plane's scale ``s`` is the number of right shifts from full-plane coordinates.

The plane of a tile is the finest plane ``s`` from ``r`` down to 2 whose complete box (below)
is at most 40 x 24 pixels. If even the quarter plane's box is larger, the tile uses plane 2, its
box is cut to 40 x 24 from its top-left corner, ``CORE_STATUS.BOX_OVERFLOW`` is set, and
pixels beyond the cut replicate the box edge. ``BOX_OVERFLOW`` is set when the scheduler finds
the cut box, which can be before that tile's fetch. The plane choice follows the box, so it stays
correct wherever the gaze moves the regions.

Mesh
----

The mesh RAM (``fakeram_256x128``) holds 128 cells of two words. A cell covers 2 x 2 tiles
(64 x 32 output pixels). Cell ``(cx, cy)`` of eye ``e`` is at cell index
``MESH_FIRST[e] + cy * MESH_CELLS_X[e] + cx``, with words at RAM addresses ``2 * index`` and
``2 * index + 1``. All differences are in units of 2^-22 full-plane pixels.

.. list-table:: Word 0
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 25:0
     - ``U0``, source column of the cell origin
     - unsigned 12.14
   * - 57:32
     - ``V0``, source row of the cell origin
     - unsigned 12.14
   * - 79:64
     - ``UXX``, second difference of u in x
     - signed 16
   * - 95:80
     - ``VXX``
     - signed 16
   * - 111:96
     - ``UYY``, second difference of u in y
     - signed 16
   * - 127:112
     - ``VYY``
     - signed 16

Bits 31:26 and 63:58 are ignored.

.. list-table:: Word 1
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 24:0
     - ``UX``, first difference of u in x
     - signed 25
   * - 49:25
     - ``VX``
     - signed 25
   * - 74:50
     - ``UY``, first difference of u in y
     - signed 25
   * - 99:75
     - ``VY``
     - signed 25
   * - 113:100
     - ``UXY``, mixed difference of u
     - signed 14
   * - 127:114
     - ``VXY``
     - signed 14

The first differences reach 4 pixels a pixel, which covers the reference lens's 2.05 at the
frame's left edge. The cell index is taken modulo 128.

Coordinates inside the block are signed 35-bit numbers with 22 fraction bits (13.22), and every
addition wraps modulo 2^35. ``U0`` enters as ``U0 << 8``, and the differences are sign-extended.
The source column of output pixel ``(i, j)`` of a cell (``i`` in 0..63, ``j`` in 0..31) is

``u(i, j) = U0 + i*UX + j*UY + C(i)*UXX + C(j)*UYY + i*j*UXY``, with ``C(n) = n*(n-1)/2``,

and ``v`` likewise. The polynomial defines the value, so any order of forward differences that
computes it exactly modulo 2^35 gives the same bits. The scheduler moves from the cell origin
to the tile origin ``(ox, oy)``, with ``ox`` in {0, 32} and ``oy`` in {0, 16}, by constants:

* ``Ut = U0 + ox*UX + oy*UY + C(ox)*UXX + C(oy)*UYY + ox*oy*UXY`` (``C(32) = 496``, ``C(16) = 120``)
* ``UXt = UX + ox*UXX + oy*UXY`` and ``UYt = UY + oy*UYY + ox*UXY``

and within the tile pixel ``(a, b)`` (``a`` in 0..31, ``b`` in 0..15) is
``U = Ut + a*UXt + b*UYt + C(a)*UXX + C(b)*UYY + a*b*UXY``.

The tile's x direction is negative when ``UXt`` is negative. It sets the anchor rule below.

Plane coordinates and the box
-----------------------------

For plane ``s`` the coordinate is ``P = U >>> s`` (arithmetic shift). If ``P`` is negative the
pixel's integer column is 0 and its weight is 0. Otherwise the integer column is
``x = P >> 22`` and the weight ``fx = (P >> 16) & 63`` (the top six fraction bits of the 12.14
coordinate). Rows ``y`` and ``fy`` come from ``V`` the same way.

Over the 512 pixels of the tile, ``xmin`` and ``xmax`` are the least and greatest full-plane
integer columns (negative ones counted as 0), and ``ymin``, ``ymax`` the rows. For plane ``s``
with width ``W`` and height ``H`` (``PLANEs_SIZE``):

* ``bx0 = min(xmin >> s, W - 1)`` and ``bx1 = min((xmax >> s) + 1, W - 1)``
* ``by0 = min(ymin >> s, H - 1)`` and ``by1 = min((ymax >> s) + 1, H - 1)``
* the box is ``bw = bx1 - bx0 + 1`` wide and ``bh = by1 - by0 + 1`` tall, never empty

A box that is cut (see the plane choice) has ``bx1 = bx0 + 39`` or ``by1 = by0 + 23``.

Each pixel's footprint is clamped to the box, which replicates the plane edge. With
``xr = x - bx0``: if ``xr >= bw - 1`` then ``xr = bw - 1`` and ``fx = 0``. Rows likewise with
``yr`` and ``bh``. Since ``bx1`` lies one column past every unclamped footprint's left column,
the clamp acts only at the plane edge or at a cut box. A footprint is the box pixels ``xr``,
``xr + 1`` and rows ``yr``, ``yr + 1``. Where the weight is 0 the second pixel does not matter.

Tile buffer
-----------

The tile buffer is eight ``fakeregfile_128x64`` banks with one read and one write port, both on
``core_clk``. Box pixel ``(xr, yr)`` lies in bank ``4*(yr mod 2) + (xr/2 mod 4)``, at word
address ``64*half + (yr/2)*5 + (xr/2)/4``, in bits 29:0 of the word for even ``xr`` and bits
59:30 for odd ``xr``. Bits 63:60 are not used. A 40 x 24 box takes 60 of the 64 words of a half.

Fetch
-----

A box row ``yr`` is plane row ``by0 + yr``. The scheduler reads plane columns ``c0 = bx0 & ~7``
to ``c1 = bx1 | 7``, at byte address ``BASE[e][s] + (by0 + yr) * STRIDE[s] + 4 * c0``, as one
INCR burst of 32-byte beats (``m_axi_arlen`` = beats - 1, at most 6 beats), split in two where
it crosses a 4 KB boundary. The rows of a box are requested in order of ``yr``, and the lower
part of a split row first. Plane bases and strides are multiples of 32 bytes. Source pixels are
RGB 10:10:10 in 32-bit containers, red in bits 29:20, green in 19:10 and blue in 9:0, and beat
lane ``k`` (bits ``32k+31:32k``) holds column ``c + k``. Up to 16 bursts are outstanding, and
data returns in order.

The fill writes only word columns ``0`` to ``(bw - 1)/2`` of a row, so nothing lands left or
right of the box. When ``bx0`` is even each beat completes four words in four banks. When it is
odd the fill carries the beat's last pixel into the next beat, each beat still completes four
words, and a row whose last box column is the carried pixel gets one more write of that word
alone (its upper half is then unused). The scheduler issues the next box's reads before its
half is free, and ``m_axi_rready`` stays low for beats whose half is still being read.

Stepper and window
------------------

The stepper holds the coordinates of a group of four output pixels (``a = 4g + l`` for lane
``l``), walking each tile row by row and each row in eight groups from left to right. In every
cycle it computes the next group's coordinates and checks which lanes' footprints fit the
window.

The window is anchored on the anchor lane, which is the first lane not yet served when the
tile's x direction is zero or positive and the last lane not yet served when it is negative. The
window starts at ``wx = xr & ~1`` and ``wy = yr`` of the anchor lane and covers box columns
``wx`` to ``wx + 7`` in rows ``wy`` and ``wy + 1``, which is one word of each bank. A lane fits
when ``wx <= xr <= wx + 6`` and ``yr = wy``. Lanes that fit and are not yet served are served
in this cycle. When all four lanes are served the stepper moves to the next group, and otherwise
it holds and applies the same rule to the lanes still unserved in the next cycle. The anchor
lane always fits, so every cycle serves at least one lane.

A group waits while its box is not ready or the output FIFO has no room for what is in flight.

Bilinear filter
---------------

For each channel (10 bits) with ``p00, p01`` the footprint's upper pixels and ``p10, p11`` the
lower ones:

* ``h0 = p00*(64 - fx) + p01*fx`` and ``h1 = p10*(64 - fx) + p11*fx`` (16 bits)
* ``v = h0*(64 - fy) + h1*fy`` (22 bits)
* the result is ``(v + 2048) >> 12``, ten bits, rounded once with ties up

Stream
------

A beat is one group of four pixels, pixel ``a = 4g + l`` in bits ``32l+31:32l`` with red in 29:20,
green in 19:10, blue in 9:0 and bits 31:30 zero. Beats leave tile by tile in the walk order, each
tile's 128 beats row by row. ``m_axis_tlast`` marks the last beat of each tile.
``m_axis_tuser[0]`` is set on the first beat of the frame, ``m_axis_tuser[1]`` is the eye, and
``m_axis_tuser[3:2]`` is the tile's region (0 fovea, 1 mid ring, 2 periphery).

``CORE_STATUS.STREAM_STALL`` is set in every ``core_clk`` cycle in which ``m_axis_tvalid`` is
high and ``m_axis_tready`` low. Software can then tell a frame held up by the compositor from
one held up by the read master, which ``sb_frame_done`` and the other flags do not show. The
stream does not depend on the flag.

Reference frame
---------------

The reference frame fixes the throughput figure. It is 512 x 256 output pixels per eye
(16 x 16 tiles) from an 800 x 400 full plane, with 400 x 200 and 200 x 100 half and quarter
planes. The lens is radial about the frame centre, ``u = 400 + 1.15 x (1 + k r^2)`` and
``v = 200 + 1.15 y (1 + k r^2)``, with ``x``, ``y`` and ``r`` in output pixels from the centre
and ``k = 3.7e-6``. The gaze is at the centre: the fovea is 4 x 8 tiles (``FOV`` 6, 4, 10, 12),
the mid ring 8 x 12 tiles (``MID`` 4, 2, 12, 14), and the rest is periphery. The memory answers
each read after 64 cycles and then returns one beat a cycle, and ``m_axis_tready`` stays high.
The figure is the frame's output pixels over four times the cycles from ``sb_frame_start`` to
the frame's last stream beat, and the specification's minimum is 0.8.

The model fits each mesh cell to the lens and writes the mesh, the three planes (a fixed
pseudo-random pattern) and the expected stream. How the fit is made does not matter for bit
exactness, since the mesh words define the warp.

Size
----

The plan was about 50,000 placed cells. The RTL at full size is larger, and its size now stands
as the plan. The flow's flat synthesis of the RTL of 1eb49fe (the frozen RTL of 01984d9 with
eight copies of the eye select register) gives 71,403 standard cells, 8,954.2 um2 of cell area
and 9,321 flip-flops (third full pass, ``build/flow/synth_cells.txt``). The nine macros add
3,651.6 um2 of LEF outline. The specification's ceiling of 100,000 cells is unchanged.

The table splits the design by unit, that is by instance of the top module. It comes from a
hierarchical synthesis of the same RTL with the flow's ASAP7 slow-corner libraries (LVT, RVT and
SLVT), don't-use list, ABC script and clock period, but without flattening. Every module is
mapped on its own, and the clock gates and synchronizers inside a unit count with that unit.
The area column holds standard cells only. Nothing is merged or removed across a module
boundary here, and ABC maps each module without the paths around it, so this run comes out
larger than the flat one:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Standard cells
     - Cell area (um2)
     - Flip-flops
   * - flat (the flow)
     - 71,403
     - 8,954.2
     - 9,321
   * - hierarchical (the table below)
     - 74,162
     - 9,286.8
     - 9,329

The unit table is written by ``flow/unit_size.py`` through ``make unit-size``
(``flow/unit_size.mk`` and the Yosys script ``flow/unit_size.tcl``), and the copy below was made
on the RTL of 1eb49fe. After an RTL change, run the target again and replace the table with its
output (``build/unit_size/units.rst``). Repeated runs on the same RTL give the same figures.

.. Generated by flow/unit_size.py (make unit-size). Do not edit by hand.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Standard cells
     - Share
     - Flip-flops
     - Cell area (um2)
     - Macros
   * - ``gen_lane[*].u_lane``
     - ``wrp_lane``
     - 4
     - 20,752
     - 28.0%
     - 804
     - 2,437.8
     - 0
   * - ``u_sched``
     - ``wrp_tile_sched``
     - 1
     - 16,980
     - 22.9%
     - 2,293
     - 2,125.5
     - 0
   * - ``u_stepper``
     - ``wrp_stepper``
     - 1
     - 13,468
     - 18.2%
     - 1,626
     - 1,741.1
     - 0
   * - ``u_window``
     - ``wrp_window``
     - 1
     - 8,831
     - 11.9%
     - 611
     - 951.2
     - 0
   * - ``u_packer``
     - ``wrp_packer``
     - 1
     - 4,897
     - 6.6%
     - 1,668
     - 782.3
     - 0
   * - ``u_fill``
     - ``wrp_fill``
     - 1
     - 4,308
     - 5.8%
     - 648
     - 510.8
     - 0
   * - ``u_ahb``
     - ``wrp_ahb_slave``
     - 1
     - 3,109
     - 4.2%
     - 1,117
     - 473.1
     - 0
   * - ``u_frame``
     - ``wrp_frame_ctrl``
     - 1
     - 1,173
     - 1.6%
     - 485
     - 198.1
     - 0
   * - ``u_cfg_sync``
     - ``wrp_config_sync``
     - 1
     - 619
     - 0.8%
     - 77
     - 65.3
     - 0
   * - ``gen_bank[*].u_bank``
     - ``wrp_regfile_128x64``
     - 8
     - 8
     - 0.0%
     - 0
     - 0.3
     - 8
   * - ``u_mesh``
     - ``wrp_mesh_ram``
     - 1
     - 0
     - 0.0%
     - 0
     - 0.0
     - 1
   * - ``wrp (top level)``
     - ``wrp``
     - 1
     - 17
     - 0.0%
     - 0
     - 1.2
     - 0
   * - total
     -
     - 22
     - 74,162
     - 100.0%
     - 9,329
     - 9,286.8
     - 9

On the frozen RTL of 01984d9 the same target gave 74,238 cells with the lanes at 20,848, although
the lanes' RTL did not change. ABC maps each module a little differently when other modules
change, so a count in this table can move by about 0.5% without a change to its own unit.

Lanes
~~~~~

One lane (``wrp_lane``) takes 5,188 cells, 609.4 um2 and 201 flip-flops, which is 7.0% of the
cells above. The four lanes together are the largest unit, ahead of the scheduler's tile queue
and box engine.

We keep four lanes. A stream beat carries four pixels and a tile row of 32 pixels is exactly
eight groups of four, so the stepper, the window and the packer all work on groups of four.
Three lanes would need a group that divides neither the row nor the beat, and each frame
would take about a third more cycles at the same rate per lane (about 46,700 instead of the
35,050 of the reference frame). The saving would be small. At the 56% starting utilization, one
lane's 609.4 um2 stands for about 1,090 um2 of core, or 4.8% of the 22,771 um2 core. The outline
was sized on the four-lane netlist and is fixed since RTL freeze, so dropping a lane now would
only lower the utilization and would not shrink the die.

Floorplan
---------

The die is 187.11 x 125.28 um (ratio 1.49) and the data flows from west to east. The mesh RAM
stands in the north-west corner with its pins facing east, toward the scheduler, which sits
between it and the banks. The AXI read pins come in on the west edge below the mesh RAM. The
eight tile-buffer banks stand in two rows of four in the middle third of the die, the north
row flush with the north edge and the south row flush with the south edge. Their pins face
east into channels of at least 8 um. Macros keep R0 or MY, because their pins are on M4 along
one vertical edge. The stream pins are on the east edge. The other pins are on the south edge,
west of the south bank row: sideband, scan and ``core_rst_n`` at the west end, then
``core_clk``, then the AHB slave and ``hclk``. The units are left to the placer. On the signed
database the window lies between the two bank rows, the lanes fill the east third and the
packer runs along the east edge.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps over the whole core
and the macros, and M8 and M9 for power only. The M5 pitch of 5.4 um puts a VDD and VSS pair
into every bank channel, and each macro gets a pair of its own every 2.16 um. The ``core_clk``
tree roots near the die's centre, the macros' clock pins hang on the register tree, and the
``hclk`` tree stays in the south-west with the AHB slave.

The macro and pin scripts (``flow/tcl/macros.tcl``, ``flow/tcl/pins.tcl``) and the grid script
(``flow/tcl/pdn.tcl``) place all this by query. runs/layout_pictures.rst shows where the units
landed on the signed database.

Power
-----

The static drop limit is 2% per rail at SS. For the drop analysis the specification takes
1.5 mW for each 128x64 bank and 3 mW for the 256x128 mesh RAM. On the reference workload
(sign-off's power check, workload ``test=workload,case=ref``, functional mode, SS) the block
must stay at or below 64 mW, and its standard cells at or below 23.17 mW. Both are goals in
``signoff/wrp.toml``.

Every macro clock pin has its own clock gate inside the macro's wrapper: a bank's ``wclk`` is
gated by its write enable and its ``rclk`` by its read enable, and the mesh RAM's clock by
``ce``. Each gate is a ``wrp_clock_gate`` with ``scan_en`` as its test enable, so scan shift
clocks the macros as before. A macro ignores an edge with its enable low, so the gates change
no cycle of the block. They only remove the clock energy that the macros' placeholder Liberty
charges on every edge of a clock pin (1.345 pJ on the rising and on the falling edge), which
was 45.74 mW of release 1.0's 85.32 mW. Real SRAMs spend most of their clock energy in enabled
cycles, so this saving rests on the placeholder views and is an estimate.

The enable must now reach the gate's latch before the gate's clock edge, not only the macro's
pin before the macro's edge. The gate's clock comes about one buffer earlier than the macro's,
and the ICGx4's setup time at SS is about 64 ps. At SS on the fifth pass's extraction, the
read enables' worst setup slack is 388.9 ps at the gates against 464.8 ps at the macros' own
``ren_in`` pins, so the gates cost about 76 ps of a path that has plenty to spare. The write
enables read 596.3 ps at the gates against 645.1 ps at ``wen_in``, and the mesh RAM's
``ce`` 539.6 ps against 616.0 ps.

Sign-off's power check splits the block's power as follows (release 1.0: fourth full pass,
runs/fourth_pass.rst; release 1.1: fifth full pass, runs/fifth_pass.rst):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - macros
     - 62.15 = 47.15 from the macros' own Liberty + 15.0 stated
     - 36.81 = 21.81 from the macros' own Liberty + 15.0 stated
   * - clock
     - 4.27
     - 4.21
   * - sequential
     - 6.42
     - 6.48
   * - combinational
     - 12.47
     - 11.77
   * - standard cells in all
     - 23.17 (leakage 0.91)
     - 22.46 (leakage 0.63)
   * - block
     - 85.32
     - 59.27

In release 1.0 every one of the 17 macro clock pins ran every ``core_clk`` cycle, so each bank
read 5.38 mW and the mesh RAM 2.69 mW from the Liberty whatever they did. In release 1.1 the
write clocks run in 7.7 to 10.5% of the workload's cycles, the read clocks in 85.2% and the
mesh RAM's clock in 1.6%. The read enable is shared by the eight banks and is high in 99.2% of
the frame's cycles, while the window needs a new word from a bank in only 29.1% of them on
average (runs/read_enable.rst). A per-bank read enable would save about 13 mW more on these
views. It is not built in release 1.1, because it would depend on the stepper's single-cycle
loop and add about 110 flip-flops against the standard-cell goal.

The timing ECO also moves cells with a wide setup margin at SS one threshold flavour slower
(SLVT to LVT above 60 ps, LVT to RVT above 100 ps), which cut the standard cells by about 1 mW
(runs/fifth_pass.rst).

The static drop is computed with each macro's Liberty power plus the stated power, not with
the specification's 1.5 and 3 mW alone. In release 1.0 that was about 7.0 mW for each bank and
5.8 mW for the mesh RAM (1.62% on VDD, 1.64% on VSS, worst at the banks). In release 1.1 each bank draws about 4.2 mW
and the mesh RAM 3.2 mW, and the drop is 0.97% on VDD and 0.98% on VSS, again worst at the
banks. The block's share of the 2% is therefore an upper bound on these views.

Spare cells
-----------

The base layers carry 50 groups of spare cells, so that a late logic fix costs only metal and
via masks. Each group holds the same 16 cells and one TIELO on two adjacent rows, about 6 um
wide. The cells are the kinds and sizes that the synthesized netlist uses most, in LVT, since a
fix usually adds a path of some length to existing logic:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use in a fix
   * - INVx1
     - 2
     - polarity, the select of a mux, the true output of a spare flop (SDFH has only QN)
   * - NAND2x1, NOR2x1
     - 2, 1
     - decodes, enables, set and clear terms
   * - AND2x2, OR2x2
     - 1, 1
     - a term added to an existing AND or OR tree, a synchronous reset
   * - AOI21x1, OAI21x1
     - 1, 1
     - a sticky flag (set, hold and clear in one cell), like the status flags of ``u_frame``
   * - AOI22x1, OAI22x1
     - 1, 1
     - two-way selects and the read-data terms of ``u_ahb``
   * - AO22x1
     - 1
     - a 2:1 mux with one INVx1 (the kit has no mux cell)
   * - XOR2x2
     - 1
     - a compare or a parity bit, an inverted control
   * - BUFx8
     - 1
     - a repeater for a new net across a third of the block (about 60 um)
   * - SDFHx1
     - 2
     - a register, with or without a synchronous reset in front of D
   * - TIELOx1
     - 1
     - ties every input of the group low

Every register of the design is an SDFHx1 or SDFHx2 with its reset in the logic in front of D,
so a spare register with a reset is an SDFHx1 behind the group's AND2 or AOI21. One group can
therefore build a new status or error flag with its clear (AOI21, INVx1 and SDFHx1, as in
``u_frame``), a two-flop synchronizer (both SDFHx1 and an INVx1 between them), a new term in a
read mux (OR2 and AND2), or a small decode. A fix that needs more takes cells from the next
group. The lanes, the window and the stepper are datapath, and a fix there is usually a changed
condition, which the NAND, NOR, AOI and OAI cells build.

The groups stand on a grid of 11 columns by 6 rows over the core (16.8 x 20.5 um). A grid
point that falls into a macro, a macro's halo (1.5 um) or a bank channel (the 8.2 um east of
each bank, where the fill writes and the window reads) moves to the nearest free place within
its grid cell, or is dropped. On this floorplan 16 of the 66 points are dropped, 14 of them in
the bank rows and their channels. No point of the standard-cell area outside the channels and
halos lies more than 17.7 um from a group's centre. The far ends of the bank channels lie up
to 38.6 um from a group, because the channels must stay free and the bank rows stand flush with
the die's north and south edges. A fix there uses the nearest group, between the bank rows or
west and east of them. The 850 cells are 1.1% of the signed database's 77,814 logic cells and
take 114.5 um2, 1.1% of the standard-cell area (sixth full pass, runs/sixth_pass.rst).

The groups go in after the taps (``flow/tcl/spares.tcl``), FIRM and dont_touch, so that
placement works around them and no repair, tree step or Vt swap sizes, moves or removes them.
They are not scanned, and they are not on a clock tree: a spare flop's clock, scan and data pins
are tied low with the rest of the group. An ECO that uses a spare flop connects its clock pin to
the nearest leaf net of its clock. That adds one clock pin (about 0.5 fF) and a few microns of
wire to the leaf, which moves that leaf's arrival by about a picosecond and is timed by
sign-off on the ECO's database. Clocked from the start, the 100 spare flops would cost about
0.05 mW of clock power on the workload for nothing (release 1.1's 4.21 mW of clock power over
its 9,321 registers), and would lengthen the tree's leaves near them. Tied, they cost only
leakage, 0.010 mW for all 850 cells on the sixth full pass.

The integration notes (Spare cells and metal ECO) describe how a fix picks its spares and is
applied.

Release history
---------------

* 1.0: the block as specified above, without the clock gates of the macro pins and without
  spare cells. 1.0.1: the same database with new timing models (late and early per corner).
* 1.1: every SRAM macro clock pin gated by its enable (Power); function, clock and outline
  unchanged.
* 1.2: the spare cells of the section above in the base layers; function, clock and outline
  unchanged.
* 1.2.1: ``CORE_STATUS[6]`` ``STREAM_STALL`` (Stream; interface specification, Registers),
  built from 14 spare cells of release 1.2 by a metal-only change: the base layers, ports,
  pins and outline are release 1.2's.
* 1.3: a new layout of 1.2.1's function with the copy handshake mended: the core raises
  ``copy_req`` only while it does not see the AHB reset (Configuration and commit). Clock,
  outline, pins and spare groups unchanged, and no spare in use.
