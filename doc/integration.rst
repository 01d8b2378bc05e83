Passionflower-WRP integration notes
===================================

``wrp`` is one flat hard macro in ASAP7 with two clocks, two resets and four interfaces: the
AXI4 read master toward the NoC on the west edge, the AXI4-Stream output toward the compositor
on the east edge, and the sideband and the AHB-Lite slave on the south edge. The SoC places one
instance. This page gives what the SoC needs to place, supply, clock, reset, time and test it.
Ports and registers are specified in the interface specification, and formats and reset
behaviour in the specification.

The block is signed off and released as 1.3 (ninth full pass, runs/ninth_pass.rst): a new
layout of release 1.2.1's RTL with the copy handshake mended (specification, Configuration and
commit). Release 1.2.1 was release 1.2's layout with a metal-only ECO that added
``CORE_STATUS[6]`` ``STREAM_STALL``. Release 1.2 (eighth full pass, runs/eighth_pass.rst)
added 50 groups of spare cells to release 1.1; release 1.1 (fifth full pass,
runs/fifth_pass.rst) gated the clock of every SRAM macro pin and recovered power in the timing
ECO. Pins, outline, grid and port budgets are those of release 1.0 throughout. Every figure
below names the pass it was read on. Where a table still names the fourth full pass (release
1.0 and 1.0.1), it was not read again later. The fourth pass's abstract equals the third
pass's line for line outside its comments (compared), so the pin map and the M9 straps, first
read on the third pass, stand for the fourth; the M8 straps were not read again, and the
floorplan and grid stages that draw them did not change.
Figures that name no run are fixed by the floorplan and the constraints.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the signed database (``VIEWS_ODB``,
by default the timing ECO's ``eco/6_final.odb``) and the parasitics of the sign-off extraction
(``VIEWS_SPEF_DIR``). The Liberty models are written one corner a session from the
sign-off's functional constraints, and each mode's SDC view is read with SS and FF loaded
together.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``wrp.gds``
     - copy of the final GDS of the flow
   * - abstract
     - ``wrp.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: signal pins, the VDD and VSS pins on M9, and
       the whole outline blocked on every layer the block uses
   * - netlist
     - ``wrp.v``
     - ``write_verilog`` without fill, decap and tap cells and without supply pins, for
       simulation and timing
   * - netlist with supplies
     - ``wrp_pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell, for LVS of the SoC
   * - timing models, late
     - ``wrp_SS_max.lib``, ``wrp_FF_max.lib``
     - read with ``read_liberty -max`` (setup): each output arc holds the block's latest
       arrival and slew at each load
   * - timing models, early
     - ``wrp_SS_min.lib``, ``wrp_FF_min.lib``
     - read with ``read_liberty -min`` (hold): each output arc holds the block's earliest
       arrival and slew at each load
   * - parasitics
     - ``wrp_SS.spef``, ``wrp_FF.spef``
     - the sign-off extraction (ASAP7 has one set of extraction rules, so both are the same)
   * - constraints
     - ``wrp_func.sdc``, ``wrp_shift.sdc``
     - each mode's SDC read on the final layout with SS and FF loaded, then ``write_sdc``

Each corner has a late and an early model, because one Liberty file cannot serve both
checks here. ``write_timing_model`` gives every output one arc, with the latest arrival, and
OpenSTA keeps only the first of two arcs between the same pins, so a second, early arc in the
same file is ignored. The pair is written in one session a corner with only that corner's
Liberty, its SPEF and the functional SDC without ``set_driving_cell`` and port delays
(``flow/tcl/views_liberty.tcl``). ``write_timing_model`` gives the skeleton: ports, pin
capacitances, the input setup and hold arcs (the worst margin, which serves both checks) and the
clock tree arcs. The output arcs' tables are then replaced by the block's own figures. Each
load point of a table is timed on the block, with the point less the output pin's own
capacitance as the port's external load, and holds the latest (max model) or earliest (min
model) arrival and slew from the clock or the combinational input. Points below the pin's own
capacitance cannot occur at the SoC, so they are moved to points between it and the first point
above. A check in the same session fails if any output's worst arrival at zero external load,
from any startpoint, is not one of its arcs.

Both models are needed at each corner, read as ``read_liberty -max wrp_SS_max.lib`` and
``read_liberty -min wrp_SS_min.lib`` (with ``-corner`` where several corners are defined). A
tool that reads only one Liberty file per corner should get the max model for setup, and hold
must then come from the min model in a second analysis or from flat timing.

``make views-read`` reads the abstract and each corner's pair as one macro in a wrapper and
times the probed ports and the ``ahb_hwdata[0]`` to ``ahb_hreadyout`` path on them against the
flat block, setup and hold at SS and FF (below). It fails where a model's slack is more than
1 ps larger than the block's. ``make views-read-selftest`` repeats the read with each early
model replaced by the late one and passes only if that read fails. ``make loop-corners``
writes the stepper loop's worst paths and the clock arrival at SS, TT and FF into
``build/views/loop.rpt``.

Outline and pins
----------------

The die is 187.11 x 125.28 um with its origin at the lower left corner, and the core is inset
by 1.08 um (four rows) on every side. No cell of the block sits in that margin. Signals use M2
to M7, and M8 and M9 carry only the power grid. The abstract therefore blocks the whole outline
on M1 to M9, and the SoC routes nothing over the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
     - Pins
     - Source
   * - west
     - M4
     - ``m_axi_*``
     - y 1.39 to 39.12 (below the mesh RAM)
     - 318, about 0.12 um apart
     - abstract of the fourth full pass, runs/fourth_pass.rst
   * - east
     - M4
     - ``m_axis_*``
     - y 1.39 to 117.26
     - 135, about 0.86 um apart
     - abstract of the fourth full pass, runs/fourth_pass.rst
   * - south
     - M5
     - ``scan_*``, ``sb_*``, ``core_rst_n``
     - x 1.25 to 21.94
     - 39, 0.54 um apart
     - abstract of the fourth full pass, runs/fourth_pass.rst
   * - south
     - M5
     - ``core_clk``
     - x 23.38
     - 1
     - abstract of the fourth full pass, runs/fourth_pass.rst
   * - south
     - M5
     - ``ahb_*``, ``hclk``
     - x 28.03 to 58.22
     - 90, 0.34 um apart
     - abstract of the fourth full pass, runs/fourth_pass.rst
   * - north
     -
     - none
     -
     -
     -

Every signal pin is a 0.024 x 0.084 um shape on the die edge. The edges and spans are fixed by
the pin placement, but the order inside a span follows the cells after global placement, so
it can change from one run to the next. The abstract of the release run is the reference.

We ask the SoC to keep its own cells at least 1 um from the outline. With our 1.08 um margin
this leaves about 2 um between the cells of the two levels, so the router can reach the pins
on M4 and M5 from outside. The SoC's port registers toward the block should sit next to the
edge of their interface, because the port budgets below leave the SoC only 400 to 500 ps of
each 1 ns cycle.

Supply
------

The block has one supply pair, VDD (0.63 V at SS) and VSS. Its supply pins are the vertical
M9 straps of its grid, 1.6 um wide and 10.8 um apart for each net, from y 1.071 to 124.209 um.
The straps below were read from the abstract (M9) and the final database (M8) of the third full
pass (runs/third_pass.rst); the fourth pass's abstract is the same.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Centre of the first strap
     - Pitch
   * - VSS
     - M9, vertical, pin
     - 17
     - x 3.08 um
     - 10.8 um
   * - VDD
     - M9, vertical, pin
     - 17
     - x 8.48 um
     - 10.8 um
   * - VSS
     - M8, horizontal, inside
     - 12
     - y 4.485 um
     - 10.8 um
   * - VDD
     - M8, horizontal, inside
     - 11
     - y 9.885 um
     - 10.8 um

The M8 straps tie the M9 straps to the M5 and M6 straps of the core and the macros, and they
are not pins. The SoC's M8 straps must stop at the outline. Where the SoC runs M9 straps past
the north or south edge, they should lie on the same x and net as ours, so that each continues
one of our pins. The SoC must also feed every M9 strap along its length from the layer above,
because our drop analysis holds each strap at the supply over its whole length. A strap fed
only at its two ends adds the drop along 123 um of a 1.6 um M9 line, which no analysis of
ours covers.

The specification's static drop is 2% per rail, and the drops of the two levels add. We took
1.0% of it for the block and left 1.0% (6.3 mV at 0.63 V) for the SoC's grid from its bumps to
our M9 straps. In release 1.0 the block alone dropped 1.62% on VDD and 1.64% on VSS, which left
the SoC only 0.36%. With the macro clocks gated, release 1.1 drops 0.97% on VDD and 0.98% on
VSS, so the block fits its 1.0% again and the SoC keeps 1.0%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - static drop of the block, VDD
     - 0.97% (6.1 mV, at ``gen_bank[6]``)
     - signoff ``ir``, fifth full pass, runs/fifth_pass.rst (estimate, see below)
   * - static drop of the block, VSS
     - 0.98% (6.2 mV, at ``gen_bank[4]``)
     - signoff ``ir``, fifth full pass, runs/fifth_pass.rst (estimate)
   * - power at SS on the reference workload
     - 59.27 mW, of which 36.81 mW in the macros (split below)
     - signoff ``power``, fifth full pass, runs/fifth_pass.rst (estimate)

The sign-off's power check (workload ``test=workload,case=ref``, functional mode, SS) splits
the block's power by class:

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

The check adds the specification's 1.5 mW for each bank and 3 mW for the mesh RAM to what the
kit's placeholder Liberty of the macros gives. That Liberty charges 1.345 pJ for every edge on
a macro clock pin. In release 1.0 all 17 pins ran every ``core_clk`` cycle, so each bank read
5.38 mW whatever it did. In release 1.1 each pin runs only with its enable (write clocks in
7.7 to 10.5% of the workload's cycles, read clocks in 85.2%, the mesh RAM's in 1.6%), and a
bank reads 2.66 to 2.74 mW. Real SRAMs spend most of their clock energy in enabled cycles, so
these figures rest on the placeholder views. The static drop above was computed with about
4.2 mW for each bank and 3.2 mW for the mesh RAM, not with the 1.5 and 3 mW that the
specification takes for analysis, so the block's share of the 2% is an upper bound on these
views.

Clocks
------

``core_clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous to each other, and each enters on
the south edge. Inside, each has its own tree. Since release 1.1 each SRAM clock pin has a
clock gate of its own beside it, and the gate's clock input hangs on the net that feeds the
nearest leaf buffer of the ``core_clk`` register tree. At SS on the fifth pass's extraction the
clock pins that were read (both of ``gen_bank[0]`` and of ``gen_bank[4]``, and the mesh RAM's)
arrive 420.2 to 454.7 ps after the clock port (latest, with the 5% derate), against a mean of
375.4 ps at the port registers. The other banks' pins were not read. The SDC sets 30 ps of setup uncertainty on ``core_clk``, 75 ps on ``hclk`` and
8 ps of hold on both. In scan shift both ports carry the 100 MHz scan clock.

The insertion delay is the arrival at the register clock pins from the clock port. The mean
is the one that the port budgets count from. Earliest and latest include the 5% derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Source
   * - SS
     - core_clk
     - 305.9
     - 375.4
     - 467.8
     - ``make loop-corners``, fifth full pass, runs/fifth_pass.rst
   * - SS
     - hclk
     - 198.6
     - 258.7
     - 299.5
     - ``make loop-corners``, fifth full pass, runs/fifth_pass.rst
   * - TT
     - core_clk
     - 224.1
     - 273.0
     - 336.3
     - ``make loop-corners``, fifth full pass, runs/fifth_pass.rst
   * - TT
     - hclk
     - 143.2
     - 188.0
     - 218.3
     - ``make loop-corners``, fifth full pass, runs/fifth_pass.rst
   * - FF
     - core_clk
     - 175.7
     - 216.5
     - 266.4
     - ``make loop-corners``, fifth full pass, runs/fifth_pass.rst
   * - FF
     - hclk
     - 111.5
     - 147.3
     - 171.3
     - ``make loop-corners``, fifth full pass, runs/fifth_pass.rst

On the fifth pass, sign-off's port skew of ``core_clk`` is 42.6 ps at SS against the limit of
50 ps, 34.5 ps at TT and 29.8 ps at FF, with none of the 730 port registers over; that of
``hclk`` is 45.1 ps at SS against its limit of 125 ps. The clock-tree stage keeps port registers
near the mean (``flow/tcl/port_skew.tcl``), so a change of the SoC's budgets does not move
them.

The Liberty models carry the clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
on each clock pin, and their arcs count from the clock pin. OpenSTA applies that delay only on
a propagated clock. With an ideal clock at the SoC, the model's insertion delay is dropped and
every port of the block is timed wrong by that delay (about 370 ps at SS for ``core_clk``).

Resets
------

Each domain has its own active-low reset, and no order between them is required. Each may be
asserted at any time, alone or with the other, and must be released synchronously to its own
clock by the SoC's reset controller. An access in the first cycle after release is taken.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - What keeps its value
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - frame control, scheduler, fill, stepper, window and lane valids, the packer and its FIFO,
       the core side of the configuration handshake. The active configuration is marked
       invalid and any frame ends at once.
     - tile buffer, mesh RAM, datapath registers, the contents of the active configuration
   * - ``ahb_hresetn``
     - 4 ``hclk`` cycles
     - the AHB slave's transfer state and the pending flag, which cancels a commit that the core
       has not been granted yet
     - configuration registers and pending snapshot. A copy already granted completes whole.

Both minimum lengths let the other domain's two-flop synchronizer see the reset (8 ns and
10 ns against 2.5 ns and 1.0 ns).

``core_rst_n`` must also be the ARESETn of the NoC port that serves ``m_axi_*`` and the reset
of the stream partner on ``m_axis_*``, because a core reset drops the read bursts still
outstanding at both ends. After both resets, or after an AHB reset followed by a core reset,
there is no valid configuration, and a frame start is dropped until software commits again.
The configuration registers have no reset, so at power-up software writes every one of them
before the first commit.

Port budgets and timing at the boundary
---------------------------------------

The SDC gives each interface an input and output delay that counts from the mean clock arrival
at our registers. The SoC must therefore clock its partner registers at that mean arrival (for
``core_clk`` 375 ps after the clock port at SS on the fifth pass, above). Inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs load 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
   * - AXI4 read master
     - core_clk
     - 450 / 0
     - 450 / 0
   * - AXI4-Stream out
     - core_clk
     - 400 / 0
     - 400 / 0
   * - sideband, ``core_rst_n``
     - core_clk
     - 500 / 0
     - 500 / 0
   * - AHB-Lite, ``ahb_hresetn``
     - hclk
     - 1000 / 0
     - 1000 / 0
   * - scan, functional mode
     - chains 0 to 13 core_clk, 14 and 15 hclk
     - 500 / 0
     - 500 / 0
   * - scan, shift mode
     - as above, at 10 ns
     - 4000 / 0
     - 4000 / 0

``ahb_hwdata[0]`` reaches ``ahb_hreadyout`` through logic only, because a write of
``CTRL.COMMIT`` during a copy stalls its own data phase. The two AHB budgets and the setup
uncertainty leave this path 425 ps of the 2.5 ns cycle. On the second pass's layout it took
about 230 to 260 ps at SS with a 5 fF load (second full pass, runs/second_pass.rst). On the
fourth pass's signed database sign-off reads 123.6 ps of slack on it at SS (output setup, the
the worst output setup path of the block; runs/fourth_pass.rst), so it takes about 300 ps of the 425.

The table below gives each probed port's timing on the flat block as ``make views-read``
measured it, against the clock edge at the block's clock port with no derate or uncertainty.
Setup and hold times are for inputs, and latest and earliest delays for outputs. The last row
is the path through logic from ``ahb_hwdata[0]`` to ``ahb_hreadyout``.

.. list-table::
   :header-rows: 1

   * - Port
     - SS setup or latest (ps)
     - SS hold or earliest (ps)
     - FF setup or latest (ps)
     - FF hold or earliest (ps)
     - Source
   * - ``m_axi_rvalid`` in
     - 46.4
     - 190.3
     - 11.8
     - 115.1
     - ``make views-read``, fourth full pass, runs/fourth_pass.rst
   * - ``m_axi_rdata[248]`` in
     - 28.4
     - 234.4
     - -5.6
     - 153.9
     - ``make views-read``, fourth full pass, runs/fourth_pass.rst
   * - ``m_axi_arvalid`` out
     - 552.6
     - 517.1
     - 318.7
     - 309.2
     - ``make views-read``, fourth full pass, runs/fourth_pass.rst
   * - ``m_axis_tready`` in
     - 128.4
     - 215.8
     - 55.6
     - 141.4
     - ``make views-read``, fourth full pass, runs/fourth_pass.rst
   * - ``m_axis_tvalid`` out
     - 522.4
     - 496.5
     - 300.6
     - 291.1
     - ``make views-read``, fourth full pass, runs/fourth_pass.rst
   * - ``sb_frame_start`` in
     - -4.4
     - 222.3
     - -39.4
     - 149.2
     - ``make views-read``, fourth full pass, runs/fourth_pass.rst
   * - ``sb_frame_done`` out
     - 535.8
     - 519.6
     - 302.3
     - 294.8
     - ``make views-read``, fourth full pass, runs/fourth_pass.rst
   * - ``ahb_htrans[1]`` in
     - 95.2
     - 65.8
     - 34.8
     - 53.4
     - ``make views-read``, fourth full pass, runs/fourth_pass.rst
   * - ``ahb_hreadyout`` out
     - 672.9
     - 412.6
     - 380.4
     - 230.2
     - ``make views-read``, fourth full pass, runs/fourth_pass.rst
   * - ``ahb_hrdata[0]`` out
     - 933.0
     - 442.3
     - 490.6
     - 245.2
     - ``make views-read``, fourth full pass, runs/fourth_pass.rst
   * - ``ahb_hwdata[0]`` to ``ahb_hreadyout``
     - 280.2
     - 262.8
     - 145.8
     - 130.5
     - ``make views-read``, fourth full pass, runs/fourth_pass.rst

On the models, read with ``-max`` and ``-min``, every figure of this table is within 0.1 ps
of the block's at both corners, and none is optimistic (``build/views/read.rpt``). The
comparison is made at the SDC's 5 fF load. At other loads the tables are exact at their load
points and interpolated linearly between them. The models leave out the 5% derates and the 10%
on the SRAMs, which the SoC applies in its own analysis.

Release 1.0 had only one model per corner, written by ``write_timing_model`` alone. Its output
arcs carried the latest arrival, so its earliest output delay was 12 to 27 ps late on the
``core_clk`` outputs and 146 ps (FF) to 262 ps (SS) late on ``ahb_hreadyout``, which is
optimistic for hold at the SoC. Its tables also added load to the output driver as if the wire
inside the block had no resistance, so at large loads its latest delay was up to 1.4 ns early
(``scan_out[0]`` at 737 fF). Those models must not be used.

Stepper loop
------------

The loop of the stepper (its add, the window fit and the hold select) must close in one
``core_clk`` cycle. Its worst paths, from ``make loop-corners`` on the extracted parasitics of
the sign-off, are below. Both ends are stepper registers, so the loop does not depend on how
the SoC clocks or loads the block. The scan hop into each register's SI pin is left out,
because the chain carries no loop traffic.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ps)
     - Hold slack (ps)
     - Worst setup path
     - Source
   * - SS
     - 27.4
     - 96.1
     - ``u_stepper.cur_negative`` to the enable of ``u_stepper.u_coord_gate``, 10 stages
     - ``make loop-corners``, fifth full pass, runs/fifth_pass.rst
   * - TT
     - 304.8
     - 65.7
     - the same
     - ``make loop-corners``, fifth full pass, runs/fifth_pass.rst
   * - FF
     - 465.3
     - 46.5
     - the same
     - ``make loop-corners``, fifth full pass, runs/fifth_pass.rst

The worst hold path at every corner runs from ``u_stepper.cur_fits[3]`` to the D pin of
``u_stepper.cur_served[3]`` through three cells. In release 1.0 (fourth pass) the loop had
+51.5 ps of setup at SS. Why the fifth pass's loop has less was not traced. The power
recovery cannot have slowed it, since it moves no cell with less than 60 ps of setup slack.

Scan
----

Scan covers every flop (9,321) in 16 chains, none of which crosses a domain, so no chain needs a lockup
latch. The scan ports sit at the west end of the south edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Source
   * - 0 to 13
     - ``core_clk``
     - 585 (chains 3, 6, 10, 13) or 584
     - ``make targets-check`` and ``make scan-shift``, fourth full pass, runs/fourth_pass.rst
   * - 14 and 15
     - ``hclk``
     - 570 (14), 571 (15)
     - ``make targets-check`` and ``make scan-shift``, fourth full pass, runs/fourth_pass.rst

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The ASAP7 scan flop has only an
inverted output, so every stage inverts, and a chain with an odd number of flops returns its
input inverted. The pattern generator needs the final netlist for this. The chain order
follows the layout and is rebuilt in every run.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``core_clk`` 1.0 GHz, ``hclk`` 400 MHz
   * - scan shift
     - 1
     - 1
     - both ports 100 MHz
   * - scan capture
     - 1
     - 0
     - as the tester applies them

The sign-off times the functional and the shift modes. Capture with ``scan_mode`` high is not
timed as a mode of its own, so we expect capture pulses at the scan clock's rate.
``scan_en`` high shifts every chain and opens every clock gate. ``scan_mode`` high keeps each
domain's reset from crossing to the other domain and from opening clock gates, so capture stays
inside one domain. Both are held by case analysis in each mode, so no path from them is timed.
The SoC must therefore change them only while the clocks are stopped, or allow them a full scan
clock period (10 ns) to settle.

Throughput
----------

On the reference frame of the specification, with read data returned one beat a cycle after 64
cycles and the stream never stalled, the block averages 0.9349 pixels per lane per cycle (bench
run ``workload``, full sign-off run of the fourth full pass, runs/fourth_pass.rst). With four
lanes this is 3.74 pixels a cycle, or 3.74 Gpixel/s at 1 GHz. A 512 x 256 eye of the reference
frame takes 35,050 cycles (35.05 us), so both eyes take 70.1 us. The NoC must return read data
at one 256-bit beat a cycle for this rate, and the compositor must take a 128-bit beat whenever
one is offered.

Spare cells and metal ECO
-------------------------

From release 1.2 the base layers carry 50 groups of spare cells (specification, Spare cells),
so a late logic fix needs new metal and via masks only. The groups stand on an 11 x 6 grid
between the macros, none in a bank channel or a macro halo. Their names give the group and the
cell (``spare_g17_buf_0`` is group 17's BUFx8). Until an ECO uses a spare, all its inputs sit
on its group's TIELO net and its outputs are open. The groups are FIRM and dont_touch, so no
later step of the flow moves, sizes or swaps them.

A fix is applied as follows.

1. Change the RTL, and synthesize it (``make synth``) to see which registers and gates the
   change needs. Write the logic in the kit's cells with the mix of one group in mind. A
   spare register is an SDFHx1 with only QN, so its true output needs one of the group's
   inverters, and a synchronous reset or clear goes into the logic in front of D as in the
   rest of the design.
2. Find the nets to tap and the spares near them with ``flow/tcl/spare_query.tcl`` on the
   signed database (``WRP_QUERY_ODB``, with ``WRP_QUERY_NETS`` or ``WRP_QUERY_INSTS``). It
   lists the drivers and loads of the named nets, the spare groups nearest their centre with
   the cells still free in each, and the nearest leaf net of each register tree. Tap a port's
   signal behind its input buffer or ahead of its output buffer, never on the port's own net.
   Hang a spare flop's clock pin on the nearest leaf net of its clock (a net
   ``clknet_*leaf*_core_clk_regs`` or ``clknet_*leaf*_hclk_regs``), and put the stages of a
   synchronizer on the same leaf. A new net longer than about 60 um gets a spare BUFx8 every
   50 to 60 um.
3. Write the change list (``flow/eco/NAME.txt``), one connection change a line:

   .. code-block:: text

      net eco_tready_n                        # a new net
      connect spare_g41_inv_0 A net884        # the pin leaves its net and joins net884
      connect spare_g41_inv_0 Y eco_tready_n

   Names are those of the database, with its escapes (``stage1_reg\[6\]``). A spare's input
   leaves its tie net, and an existing gate's input may move to a new net. Nothing else can
   be written, so no cell can be added, removed, moved or resized.
4. Build the ECO on the signed database of the release it starts from. The make rules for this
   are in ``flow/flow.mk`` of ebd6f66 (release 1.2.1), where ``FLOW_BASE_RELEASE`` and
   ``FLOW_BASE_COMMIT`` name the base release (1.2 at 32e5918). There ``make`` extracts that
   commit's files with ``git archive`` into ``build/release-1.2`` and builds its signed
   database with its own files and build folder; a stage whose inputs are unchanged is not run
   again, so a copy of the base release's build folder placed there is used as it is. ``make
   metal`` then runs ``flow/tcl/metal_eco.tcl``, which copies the signed database into the
   ``metal`` flow variant, globally routes the whole block to start an incremental pass,
   applies the list, prints each new input's setup and hold slack on placement estimates,
   removes the wires of every touched net, finishes the incremental global route and runs the
   detailed router. It stops if a cell was added, removed, moved, resized or swapped. The
   stock final report and GDS steps then write the new SPEF, netlist and GDS. The present
   ``flow/flow.mk`` builds a new layout and has no metal stage, so a metal ECO on this release
   brings those rules back with this release as its base.
5. Run ``make signoff``. Sign-off's ``frozen`` check (``[frozen]`` in ``signoff/wrp.toml`` of
   ebd6f66) compares the ECO's database with the release it started from and passes only if the
   cells, fill included, are the same cells in the same places (base layers), and the ports,
   their pin shapes and their order on each edge and the outline are unchanged. ``equiv``
   compares the ECO's netlist with the netlist synthesized from the new RTL. ``make
   frozen-selftest`` of ebd6f66 moves one used spare cell by a site
   (``tests/cases/frozen_bad/move_spare.tcl``) and must see ``frozen`` fail.
6. The record moves with the new RTL (for 1.2.1 the synthesized cell count and the excepted
   endpoints of the new synchronizer): run ``signoff run signoff/wrp.toml --record``, commit
   ``runs/signoff.csv``, then run ``signoff run signoff/wrp.toml --release`` at that commit.

Release 1.2.1 used 14 spares in 6 groups for ``CORE_STATUS[6]`` (``flow/eco/stream_stall.txt``).
Release 1.3 lays the RTL out again, with that logic in the netlist, so on its database no spare
is in use: all 800 spares of the 50 groups are free (targets check, ninth pass).

``frozen`` proves that the base layers are unchanged, so the masks below M1 can be reused. It
does not prove that the metal change is the one in the change list (``equiv``, the bench at
gate level and the timing checks do that), and it does not limit how many nets the router
moved. The detailed router may reroute neighbours of the touched nets, so every metal and via
mask can change.

Estimates
---------

The SRAM macros (``fakeregfile_128x64`` and ``fakeram_256x128``) have only a typical Liberty
view, which the flow and the sign-off use at every corner with twice the derate of the other
cells. These figures rest on it and are estimates:

* every timing path into or out of a tile-buffer bank or the mesh RAM, at SS and FF, and the
  arcs of the Liberty models that such paths set;
* the power of the block, since the macros have no characterized power view;
* the static drop, in which each bank draws about 4.2 mW and the mesh RAM 3.2 mW (the macros'
  placeholder Liberty plus the specification's 1.5 and 3 mW, see Supply), so the drop is an
  upper bound on these views.

The stepper loop does not pass through a macro. The SoC's own analysis should keep the 10%
derate on the macros' paths until characterized views exist.
