Hold buffers of release 1.0
===========================

Release 1.0 holds at FF by +3.0 ps, and its clock-tree stage inserted 4,303 hold buffers in two
repair rounds, the second one after the port-register balance. We sorted every hold endpoint and
every hold buffer of the signed database by cause, to see what the buffers pay for and which of
them the tree or the placement could avoid.

``tests/checks/hold_sources.tcl`` read the fourth full pass's ECO database with sign-off's FF
extraction, the functional SDC and the platform's FF Liberty, in one OpenROAD session of four
threads (about seven minutes). It takes the repair rounds from the stage logs, times every hold
endpoint's worst path, traces each hold buffer through buffers to its driver and its loads, and
times the worst path through each series chain of hold buffers. Its worst hold and path are
sign-off's:

.. code-block:: text

   hold buffers 4445 (tree1 3797, tree2 506, route 142), other cells named *hold* 145, worst hold 3.00 ps
   group             tree1  tree2  route shared  delay ns endpoints  buffered   launch  capture     skew   needed   margin    worst
   bank               1972     33      3    712     30.02       608       554    191.0    255.4     57.2    105.8     50.0    16.56
   input ahb           110      0      4    105      2.00       620       618    131.6    152.4     20.7     30.4      2.1    13.81
   input axi           120      0     29    104      1.98       277        32    198.7    249.6     50.9     64.3      5.4     3.00
   mesh                 38      8      0      0      0.69        10        10    206.9    267.6     60.8    101.6     50.0    27.68
   register            801    413     46     38     16.89      7831       851    201.7    240.5     38.0     48.4      4.9    12.29
   scan                754     51     59     61     14.15      9321       759    194.3    221.2     26.8     26.6      5.4      9.26

The signed netlist holds 4,445 hold buffers, the tree stage's 3,797 and 506 and the 142 of global
routing. The ECO added none and removed none. The other 145 cells with ``hold`` in their name are
the packer's 120 hold registers (``u_packer.gen_hold[*].hold[*]``), their 4 clock gates and 20
clock buffers, and ``u_stepper.stop_hold``. The resizer numbers its buffers in the order it makes
them, and each round's numbers form one run (``hold8043`` to ``hold11839``, ``hold11840`` to
``hold12345``, ``hold12523`` to ``hold12664``), so the rounds are told apart by name.

Groups
------

Launch is the earliest clock arrival at the launching register, or for a port, the port's
arrival, which counts from the budget's reference register (``u_stepper.tile_vyy[10]`` at 198.7 ps
for ``core_clk``, ``u_ahb.gen_eye[0].fovea_reg[17]`` at 131.6 ps for ``hclk``). Capture is the
latest arrival at the capturing pin. Both carry the 5% derates. The needed delay is what the data
path must take for the check to hold, and it adds the 8 ps uncertainty and the library hold time
and takes off the reconvergence credit. Figures are medians over endpoints whose worst path holds a
hold buffer. Where this record compares with the tree stage's estimate, the stage's database
(``4_1_cts.odb``) was timed in a separate session at FF with placement parasitics and the same
SDC.

.. list-table::
   :header-rows: 1

   * - Group
     - Buffers (tree, second round, route)
     - Buffer delay (ns)
     - Endpoints (buffered)
     - Launch, capture, skew (ps)
     - Cause
   * - tile-bank inputs
     - 2,008 (1,972, 33, 3)
     - 30.0
     - 608 (554)
     - 191.0, 255.4, 57.2
     - Write clocks hang at the register tree's leaf level, 15 to 48 ps after the write registers. The paths share only the clock port, and the placeholder macro asks for 50 ps of hold.
   * - mesh RAM inputs
     - 46 (38, 8, 0)
     - 0.7
     - 10 (10)
     - 206.9, 267.6, 60.8
     - As for the banks, and ``clk`` hangs on the leaf net that the balance step slowed.
   * - scan inputs
     - 864 (754, 51, 59)
     - 14.2
     - 9,321 (759)
     - 194.3, 221.2, 26.8
     - The hop carries only the clock-to-output delay, across leaves and gated branches, and the repair's 15 ps margin bought most of these.
   * - AXI read inputs
     - 149 (120, 0, 29)
     - 2.0
     - 277 (32)
     - 198.7, 249.6, 50.9
     - ``-min 0`` from the reference into the carry registers, whose gate sits behind three delay buffers.
   * - AHB inputs
     - 114 (110, 0, 4)
     - 2.0
     - 620 (618)
     - 131.6, 152.4, 20.7
     - ``-min 0`` from the reference with 5% derates on both sides. The buffers stand on the port trunks.
   * - sideband and stream inputs
     - 4 (2, 1, 1)
     - 0.1
     - 47 (5)
     - 198.7, 231 to 234, 32 to 36
     - As for AXI.
   * - register to register
     - 1,260 (801, 413, 46)
     - 16.9
     - 7,831 (851)
     - 201.7, 240.5, 38.0
     - 764 on the queue shift into ``u_sched.queue0_tile``, the latest registers of ``core_clk``.
   * - outputs, clock-gate enables, SRAM read data
     - 0
     - 0
     - 356 (2)
     - 
     - None needed.

The bank clock buffers (``clkbuf_macro_0`` to ``_16``) are fed from the leaf-level nets
``clknet_4_*__leaf_core_clk_regs``, ten stages from the port behind the tree's four delay buffers.
The fill's write registers hang on the ``u_fill.u_write_gate`` tree, seven stages from the port,
and arrive at 189 to 197 ps. The write clocks arrive at 230 to 236 ps (banks 4 to 7) and 256 to
266 ps (banks 0 to 3), so each write pin needs a median 106 ps of data delay, 50 ps of it for the
placeholder's flat hold time. Setup leaves room to move the write clocks, because every write pin
has at least +406 ps at SS. The read pins do not, since ``raddr_in`` carries the stepper loop
(+74.2 ps at SS). At sign-off the write pins hold by a median +50.9 ps, because the tree stage's
estimate read the macro clocks 19 ps later than the extraction and the repair then added its
15 ps margin.

In the register group, 586 buffers serve ``queue1_tile`` to ``queue0_tile`` and 178 serve
``slot_tile`` to ``queue0_tile``, a shift through one or two gates. ``u_sched.u_queue0_gate``
hangs behind ``delaybuf_19``, ``delaybuf_18`` and ``clkbuf_leaf_0``, and its 271 registers
arrive 32 ps after the mean at FF, while the queue1 gate sits one delay buffer earlier. For scan
and register endpoints the tree stage's estimate and sign-off agree within 1 ps (median), and at
sign-off 652 of the 759 buffered SI pins and 586 of the 851 buffered register pins would still
hold without their buffers. Their buffers were bought by the 15 ps repair margin, not by a
violation. The chains were walked leaf by leaf after the tree (8,335 SI pins reconnected), so
the scan group is what remains after that reordering.

The second round
----------------

No database was kept between the two rounds (``4_cts.odb`` equals ``4_1_cts.odb``), so the
506 buffers were found by name and then read against the balance step on the stage's own
database. With placement parasitics at FF, disconnecting the inputs of the ten port buffers
(``clkbuf_port_28`` to ``_37``) moved 667 register clock pins earlier by more than 1 ps, the
other 266 ``queue0_tile`` registers by 12.3 ps. The three buffers that the step hung with their
wires on ``clknet_0_u_sched.queue0_gclk``, for five late queue0 registers, account for most of it.

.. list-table::
   :header-rows: 1

   * - Second-round buffers
     - Count
     - Clock change at the balance step
   * - ``queue0_tile`` D from ``queue1_tile`` and ``slot_tile``
     - 336
     - capture 11 to 13 ps later (port buffers on the queue0 root net)
   * - other register D (stepper ``engine_du``/``dv``, window ``s1``, packer, lanes, stream)
     - 45
     - capture 2 to 9 ps later
   * - bank 0, bank 1 and mesh RAM inputs
     - 22
     - macro clock 9 ps later
   * - SI pins below a loaded net
     - 7
     - capture 5 to 13 ps later
   * - SI pins after a re-hung register
     - 32
     - launch earlier, the register moved 20 to 60 ps at SS while its chain neighbours stayed
   * - no clock change found (``queue1_tile`` D 32, banks 2, 4, 5, 6 18, SI 12, other 2)
     - 64
     - none

The balance step caused 442 of the 506. It did not open violations so much as take the first
round's endpoints below its 15 ps margin. Before the second round 342 endpoints were under the
margin, at a worst of -18.2 ps and a total of -100.6 ps. The first round's own legalisation had
already left the worst hold at +14.2 ps, which may be where the other 64 come from.

Worst endpoints
---------------

.. code-block:: text

    3.00 input axi    u_fill.carry_pixel[24]$_DFF_P_/D             m_axi_rdata[248]                     launch 198.7 capture 249.5, 5 hold buffers 51.1 ps
    7.18 input axi    u_fill.carry_pixel[11]$_DFF_P_/D             m_axi_rdata[235]                     launch 198.7 capture 249.7, 4 hold buffers 50.6 ps
    9.26 scan         u_frame.active_cfg[87]$_DFF_P_/SI            u_sched.group_v[33]$_DFF_P_/QN       launch 193.8 capture 236.8, 0 hold buffers 0.0 ps
    9.85 scan         gen_lane[3].u_lane.out_pixel[15]$_DFF_P_/SI  gen_lane[3].u_lane.s3_carry[21]$_DFF_P_/QN launch 189.1 capture 221.1, 0 hold buffers 0.0 ps
   10.10 scan         u_sched.drain_busy$_SDFFE_PN0P_/SI           u_sched.group_v[2]$_DFF_P_/QN        launch 192.3 capture 220.3, 0 hold buffers 0.0 ps

The carry register ``u_fill.carry_pixel[24]`` is captured at 249.5 ps, because
``u_fill.u_carry_gate`` hangs behind ``delaybuf_9``, ``delaybuf_7`` and ``delaybuf_8``
(22 ps after the mean at FF, 36.4 ps at SS), and the port budget counts from the reference at
198.7 ps. The path must therefore take 64.0 ps. Four of its five hold buffers stand on the port's
trunk ahead of ``input797``, where they also delay the setup paths from the same port into
``u_fill.write_data*``. The ECO moved those four and ``input797`` to SLVT for the path into
``u_fill.write_data2[54]``, which the flow read under +10 ps and which an SS session on
sign-off's extraction reads at +139.0 ps. With the five cells back at their RVT and LVT flavours,
the FF session reads +16.4 ps on the path. The tree stage's estimate had read it at +25.2 ps.
Across the AXI inputs, sign-off's extraction puts the reference 16 ps earlier than the estimate
did, and the carry registers where the estimate had them. ``m_axi_rdata[235]`` is the same
case, and the three SI pins that follow carry no hold buffer at all.

What could be fixed
-------------------

The savings are linear estimates on sign-off's slacks and buffer delays (the buffer delay still
needed after the change, at a 15 ps margin, in proportion to what the paths carry now). None of
these changes was built. The bank and mesh figures rest on the placeholder macros' hold time and
typical-only views.

.. list-table::
   :header-rows: 1

   * - Change
     - Expected effect
   * - In the ECO (``flow/tcl/eco.tcl``), leave hold buffers and the input buffers ahead of them out of the Vt swap
     - Worst hold +3.0 to +16.4 ps
   * - Hang ``u_fill.u_carry_gate`` on ``delaynet_7``, past ``delaybuf_8`` (17 ps at FF)
     - The 30 carry inputs gain 17 ps, and the carry registers' offset at SS drops from +36 to about +10 ps. About 45 of the 146 carry buffers go. Carry setup at SS (+276 ps) and the carry registers' own fanout (+78 ps hold) cover it.
   * - Feed the eight write-clock buffers (the gates at the present head) from ``clknet_1_*_core_clk_regs``, ahead of the level-3 and leaf buffers, about 45 ps earlier at FF. ``rclk`` stays.
     - With the stage's 15 ps margin on its estimate, which reads the banks 20 ps late, the buffer delay still needed on the 544 write pins falls from 82% to 39%, about 1,200 of their 1,994 buffers. Fed ahead of the tree's four delay buffers (about 75 ps), 13%.
   * - Hang ``u_sched.u_queue0_gate`` on ``delaynet_18``, past ``clkbuf_leaf_0`` (about 21 ps at FF)
     - The five late queue0 registers fall under the balance step's 25 ps limit, so the 336 second-round buffers do not arise, and nearly all of the 764 buffers on the shift into queue0 go. The 89 paths launched from queue0 that have under 40 ps today would need about one buffer each. About 600 fewer in all.
   * - In the balance step (``flow/tcl/port_skew.tcl``), judge a trial buffer also by the shift it gives the other sinks of its source net, and walk the chains again afterwards
     - The 410 second-round buffers that came from loading and the 32 from re-hung launches
   * - A hold margin by group instead of 15 ps for all
     - At 5 ps, about 900 register and 600 scan buffers fewer. The AXI inputs need more than 15 ps, because the extraction reads them 16 ps worse than the estimate.

Not checked
-----------

Only the functional mode at FF was sorted, and SS and TT hold and the shift mode were not. The
platform's FF Liberty was read, while sign-off reads copies of the sequential libraries without
the clock gates' ``when`` conditions. The worst hold and its path agree. The balance step's clock
shifts come from placement parasitics on the stage's database with the port buffers disconnected.
The capture gate's move past ``delaybuf_16`` and ``delaybuf_17`` was not undone there, and no
database was rebuilt without the step. The 64 second-round buffers without a clock change were
not traced further. Why the ECO read the ``m_axi_rdata[248]`` setup path under +10 ps was not
traced. The present head hangs the macro clock pins on clock gates instead of buffers, and its
tree was not timed.
