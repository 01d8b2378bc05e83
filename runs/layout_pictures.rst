Layout pictures without fill
============================

The layout picture of the signed database (``wrp_final.png``) shows fill, decap and tap cells
over the whole core, so nothing of the design can be read from it. Two more pictures of the same
database leave those cells out. ``wrp_units.png`` colours the standard cells by unit and draws
the macros and the signal pins, and ``wrp_clock.png`` shows the core_clk and hclk trees over
faint registers and macro outlines. ``make flow-pictures`` draws both, and ``make signoff`` runs
it beside the layout picture.

Source and method
-----------------

The pictures come from ``build/flow/results/asap7/wrp/eco/6_final.odb``, the signed database
of the checkout's build folder, read without rebuilding anything. Its stage keys match the flow
inputs of eab96ba, which have not changed since b6e76f1 (fourth_pass.rst), and it holds the
76,733 cells that the fourth pass reports. ``flow/tcl/layout_dump.tcl`` (OpenROAD) writes the
cells, macros, pins, nets, clock trees and clock wires into ``build/flow/pictures/layout.txt``.
``flow/layout_pictures.py`` assigns the cells to units, prints the table below into
``layout_pictures.log`` and draws the pictures with KLayout's Python module, 2000 pixels wide.
The target ran in 9 to 13 s with 4 threads and rebuilt no stage.

.. code-block:: text

   [INFO FLW-0981] 76733 cells written, 93931 fill, decap and tap cells left out
   [INFO FLW-0983] 1525 clock nets, 32579 wire shapes
   9974 cells named by unit, 66081 assigned by fan-out, 525 by neighbours, 153 left to the top level (127 with a split fan-out)

Cells and units
---------------

The flat synthesis keeps a unit's name only on its registers, its clock gates and its tie cells
(9,974 cells). The other 56,818 synthesized cells are named ``_NNNNNN_``, and the 9,941 cells that
the flow added or split after synthesis (hold, repair, clock tree and port buffers, and 34 tie
cells) have names of their own. Each of these cells takes the unit that receives more than half
of its fan-out. A cell's share of a
unit is the mean of its loads' shares, worked back from the loads to the drivers. A register
counts whole for its unit, and an output port or macro pin for the unit that drives it in the
RTL: the banks' write pins count for the fill, their read pins for the window, and the mesh
RAM's pins for the scheduler. The 525 cells that drive nothing with a unit (dummy clock loads,
the drivers of ``scan_out`` and a few cells with unconnected outputs) take the unit of more than
half of the cells on their nets. The
153 cells left over, 127 of them with a fan-out split between units, are drawn grey as top level
and repair buffers. The lanes are told apart by the same rule.

We first tried the majority of all named or assigned cells on a cell's nets, in either
direction. That gave the window 17,140 cells and the lanes 12,082, against 8,831 and 20,752 in
the hierarchical synthesis, because the window's output registers feed the lanes' horizontal
products directly. The fan-out rule replaced it.

The frame control (``u_frame``) is drawn with the AHB slave and ``u_cfg_sync`` as AHB,
configuration and frame control, since it holds the active configuration and takes it from the
AHB side at each frame start. The banks have no logic of their own besides their wrappers' tie
cells (512 on the write masks and 32 on the unused data bits) and the 16 clock buffers in front
of their clock pins.

The table gives each unit's cells in the signed database, the buffers among them that the flow
added, the unit's share of the remaining synthesized cells (66,792) against its share in the
hierarchical synthesis (Passionflower-WRP specification, Size), the area-weighted centroid, and
the range that holds the middle 90% of the unit's cell centres in x and in y.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Added by the flow
     - Share (synthesis in the specification)
     - Centroid x, y (um)
     - Middle 90% x (um)
     - Middle 90% y (um)
   * - fill
     - 6,574
     - 3,072
     - 5.2% (5.8%)
     - 84.0, 16.1
     - 3.0 to 145.6
     - 5.0 to 30.9
   * - banks (tie cells)
     - 560
     - 16
     - 0.8% (0.0%)
     - 95.2, 72.3
     - 70.0 to 121.4
     - 23.1 to 120.8
   * - window
     - 7,960
     - 701
     - 10.9% (11.9%)
     - 127.3, 72.8
     - 92.6 to 147.9
     - 41.4 to 93.3
   * - lanes
     - 21,369
     - 733
     - 30.9% (28.0%)
     - 150.7, 63.1
     - 108.0 to 174.8
     - 9.9 to 117.9
   * - lane 0
     - 5,365
     - 199
     -
     - 131.0, 110.6
     - 89.9 to 155.7
     - 99.2 to 121.9
   * - lane 1
     - 5,294
     - 159
     -
     - 161.2, 82.8
     - 147.0 to 174.7
     - 62.5 to 99.8
   * - lane 2
     - 5,231
     - 172
     -
     - 166.1, 28.0
     - 153.5 to 181.1
     - 3.9 to 56.3
   * - lane 3
     - 5,473
     - 197
     -
     - 145.1, 31.3
     - 128.7 to 164.3
     - 15.0 to 52.8
   * - stepper
     - 12,687
     - 1,462
     - 16.8% (18.2%)
     - 74.9, 78.9
     - 26.3 to 124.2
     - 39.3 to 119.7
   * - scheduler
     - 17,107
     - 2,014
     - 22.6% (22.9%)
     - 47.8, 55.6
     - 20.0 to 80.5
     - 5.5 to 92.2
   * - packer
     - 5,971
     - 1,032
     - 7.4% (6.6%)
     - 176.8, 77.0
     - 164.1 to 185.1
     - 26.9 to 118.7
   * - AHB, configuration and frame control
     - 4,352
     - 807
     - 5.3% (6.6%)
     - 27.4, 25.2
     - 10.8 to 46.4
     - 2.3 to 63.3
   * - top level and repair buffers
     - 153
     - 104
     - 0.1% (0.0%)
     - 97.4, 48.3
     - 23.7 to 174.0
     - 7.2 to 123.5

Every unit's share is within 3 points of the hierarchical synthesis. We take that as a check of
the rule as a whole, not of single cells. Six cells whose fan-out is split between lanes count
for the lanes but for no single lane. The fill's added cells include 2,255 of the block's 4,445 hold buffers.

Data flow
---------

The read data enters on the west edge below the mesh RAM (318 ``m_axi_*`` pins at y 1.4 to
39.1 um). The fill's cells lie in the south-west corner beside those pins, in the channels
between the south banks and along the south edge east of them, so the fill is a band along the
south edge rather than a block at the west edge. Its burst descriptor queue (``u_fill.gen_desc``,
304 registers and 16 clock gates) stands in the south-east corner near x 139 um, y 7 um, among
1,667 fill cells at x 118 to 165 um, y 1 to 20 um. The window fills the space between the two bank
rows from the bank group's centre eastwards to x 148 um. The four lanes take the east third, with lane 0 in the
north, lane 1 below it, and lanes 3 and 2 in the south. The packer runs along the whole east
edge next to the 135 ``m_axis_*`` pins (y 1.4 to 117.3 um). The scheduler lies between the mesh
RAM and the banks, and the stepper north of it and across the middle of the die towards the
window. The AHB slave, the handshakes and the frame control sit in the south-west corner above
their pins.

Placement against the floorplan
-------------------------------

The plan is given in the specification (Floorplan) and in the comments of the macro and pin
placement scripts (``flow/tcl/macros.tcl`` and ``flow/tcl/pins.tcl``, quoted below), and its
result in the integration notes (Outline and pins). The macros and pins are where the plan puts them. The
plan places no unit except the scheduler, and the measured order of the units from west to east
follows the data flow except for the fill.

.. list-table::
   :header-rows: 1

   * - Plan
     - Measured
   * - "Data flows west to east."
     - Centroids in x: AHB and configuration 27.4, scheduler 47.8, stepper 74.9, fill 84.0,
       window 127.3, lanes 150.7, packer 176.8 um.
   * - "The mesh RAM sits in the north-west corner, pins east (MY) toward the scheduler between
       it and the banks."
     - ``u_mesh`` at x 1.1 to 17.8 um, y 40.2 to 124.2 um. 8,387 scheduler cells lie between it
       and the banks (x 18 to 60 um, y 40 to 90 um), 3,360 more in the south-west corner (x 1
       to 60 um, y 1 to 40 um) and 981 in the south bank channels.
   * - "The AXI pins come in on the west edge below it."
     - y 1.4 to 39.1 um, below the mesh RAM at 40.2 um. The fill's centroid is at x 84.0 um,
       and its descriptor queue is in the south-east corner.
   * - "The eight tile-buffer banks stand in two rows of four in the middle third, row 0 flush
       north and row 1 flush south."
     - x 60.4 to 118.5 um, north row y 90.6 to 124.2 um, south row y 1.1 to 34.7 um.
   * - "... pins east (MY) into channels of at least 8 um."
     - Channels 8.2 um wide. The north channels hold 1,156 cells of lane 0 and 756 of the
       stepper, the south channels 1,781 of the fill and 981 of the scheduler.
   * - "... the stream on the east edge, where the data enters and leaves."
     - ``m_axis_*`` at x 187.1 um, y 1.4 to 117.3 um. The packer lies along it at x 164.1 to
       185.1 um.
   * - "Everything else is on the south edge, west of the south bank row: sideband, scan and the
       core reset at the west end, then core_clk, then the AHB slave and hclk."
     - x 1.3 to 21.9 um, 23.4 um, and 28.0 to 58.2 um, west of the bank row at 60.4 um. The AHB
       and configuration cells lie above these pins, and 122 AHB staging and mesh data registers
       and 32 of ``u_cfg_sync``'s mesh read data registers stand along the mesh RAM's east side
       (x below 26 um, y above 40 um).

Clock trees
-----------

The trees were traced from each clock port through buffers and clock gates to the register
clock pins. Their cells are drawn as markers of about 1.2 um, larger than the cells. Wire
lengths are the sums of the routed segments of the clock nets as the dump reads them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Buffers
     - Clock gates
     - Dummy loads
     - Registers
     - Tree cells above a register
     - Wire (mm)
   * - core_clk
     - 1,236
     - 69
     - 468
     - 8,180
     - 7 to 10
     - 28.87
   * - hclk
     - 186
     - 32
     - 36
     - 1,141
     - 7 to 9
     - 3.74

The trees hold no inverters other than dummy loads. The port net of core_clk feeds
``clkbuf_0_core_clk`` near the die's centre (x 99.2 um, y 57.4 um) and ``delaybuf_21_core_clk``
at x 37.1 um, y 10.9 um, near the south pins. The hclk tree stays in the south-west corner and along the mesh RAM's
east side, where the AHB staging registers are. The clock gates stand with their registers: 16
of the fill's descriptor queue near x 139 um, y 7 um, 16 of the packer near x 174 um, y 74 um, 12
of the lanes at x 149 to 171 um, 28 of the AHB slave in the south-west corner and 4 beside the
mesh RAM.

Not checked
-----------

* The unit of a cell without a unit in its name is inferred from its fan-out and was not compared
  cell by cell with a hierarchical netlist, only unit by unit with the specification's table.
* The clock wire lengths were not compared with the router's report.
* The text in both pictures is KLayout's bitmap font at one size.
