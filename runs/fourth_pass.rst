Fourth full pass
================

A fresh clone of main beside the checkout (``/work/wrp-release``), with an empty build folder
(a new folder under ``/var/cache``, linked as ``build``), ran ``make place`` at f11dc3c and then
``make signoff``. The stages after placement changed three times while the pass ran, and each
``make signoff`` reran from the first stage whose inputs had changed; no step was run by hand.

1. a4fa264 (clock tree: port-register balance before the repair round). Stopped by hand in
   detailed routing, because the clock-tree stage's own database still read the capture gate's
   registers at +59.6 ps off the mean at the slow corner (placement parasitics).
2. 6a94380 (balance after the repair round). Ran to the end of the sign-off run at 2b32b7d,
   which removed the pending row (the later commits up to 2b32b7d change no stage input): every
   check passed, clocks too, except setup at SS, -6.7 ps on one endpoint (below). The run was
   stopped before the DRC, routing and simulation checks had ended.
3. 89da680 and b6e76f1 (the ECO by Vt swap as the last stage; sign-off reads its database).
   ``make signoff`` ran the ECO, the checks, the whole sign-off run and the views:
   **SIGNOFF PASS**.

Placement, the tree, global and detailed routing and the final stage are those of run 2; only
the ECO and what follows it ran in run 3.

What changed since the third pass
---------------------------------

* Clock tree (a4fa264, 6a94380): far-sink buffers take the net that feeds their leaf buffer, so
  that they sit at the leaf's level; after the first repair round, port registers more than
  25 ps after the mean arrival at the slow corner get a buffer of their own higher in their
  branch, and a clock gate whose registers stay late has its clock input moved up past the
  tree builder's delay buffers (``flow/tcl/port_skew.tcl``).
* ECO (89da680, b6e76f1): the cells of every path under +10 ps move to their SLVT flavour,
  which has the same size and pins; nothing is routed again. It is the last stage of
  ``make signoff`` again, and sign-off reads its database.

Clock tree
----------

The stage's log (``4_1_cts.log``), placement parasitics, slow corner:

.. code-block:: text

   [INFO FLW-0946] u_cfg_sync.rdata_part_reg\[18\]$_DFF_P_ and 1 more: +59.9 ps off the mean, +40.9 with clkbuf_port_29 on u_cfg_sync.capture_clk
   [INFO FLW-0946] u_sched.queue0_tile\[198\]$_DFF_P_ and 0 more: +50.9 ps off the mean, +23.1 with clkbuf_port_32 on clknet_0_u_sched.queue0_gclk
   [INFO FLW-0946] u_stepper.engine_u\[31\]$_DFF_P_ and 0 more: +43.6 ps off the mean, +17.3 with clkbuf_port_36 on clknet_0_u_stepper.operand_clk
   [INFO FLW-0951] u_cfg_sync.u_capture_gate.u_icg: clock input moved above delaybuf_17_core_clk, its late port registers +40.9 -> +19.5 ps off the mean
   [INFO FLW-0951] u_cfg_sync.u_capture_gate.u_icg: clock input moved above delaybuf_16_core_clk, its late port registers +18.6 -> -2.8 ps off the mean
   [INFO FLW-0944] core_clk port registers at the slow corner: -42.4 to +59.9 ps off the mean before, -43.3 to +37.1 after (729 registers)
   [INFO FLW-0954] core_clk port registers at the slow corner after the stage: -43.3 to +37.1 ps off the mean (729 registers)

Eleven groups were re-hung in all (7 more lines of FLW-0946 in the log). The second repair
round, after the balance, added 506 hold buffers to the first round's 3,797 (the third pass
had 3,811 in one round). We take it that moving the capture gate's branch and the re-hung
registers 20 to 60 ps earlier opened hold paths into them; the added buffers were not traced. Setup +30.6 ps and hold +14.9 ps
after the stage (flow estimate).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Third pass
     - Fourth pass
   * - synthesis
     - cells, area, flops
     - 71,403, 8,954.2 um2, 9,321
     - the same
   * - clock tree
     - far registers moved, buffered; hold buffers
     - 90, 29; 3,811
     - 90, 29; 3,797 + 506
   * - global route
     - overflow, extra iterations, wire length
     - 0, 4, 656,864 um
     - 0, 3, 656,516 um
   * - global route
     - worst setup slack after repair (flow)
     - +28.8 ps
     - +13.1 ps
   * - detailed route
     - markers after each pass
     - 25,275, 3,529, 2,325, 64, 12, 10, 0
     - 25,885, 3,427, 2,209, 76, 11, 11, 0
   * - detailed route
     - time, peak memory (14 threads)
     - 61 min, 28.3 GB
     - 56.5 min, 29.5 GB
   * - final report
     - worst setup slack, TNS (extracted, flow)
     - +13.4 ps, 0
     - -5.5 ps, -5.5 ps
   * - ECO
     - cells swapped; worst setup, hold (flow, both corners)
     - stopped in detailed route
     - 37 to SLVT; -23.9 -> +13.8 ps, +9.3 -> +8.5 ps
   * - ECO final report
     - worst setup slack, TNS (extracted, flow)
     -
     - +13.85 ps, 0

Sign-off of the final stage (run 2)
-----------------------------------

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 535 s
   FAIL  slack        35 of 36 items passed, 233 s
           fail setup/func/SS: -0.006698 ns (at least 0), m_axi_rdata[208] to u_fill.write_data3[46]$_DFF_P_/D; 1 of 19481 endpoints miss, by 0.006698 ns in all

The path is the fill's AXI read data into ``write_data3`` through an ``AO21x1`` and an
``OAI22x1`` of RVT driving 11.6 and 15.9 fF (95.8 and 154.4 ps in the flow's report), the same
path family as the third pass's worst (+14.2 ps there).

ECO (run 3)
-----------

.. code-block:: text

   [INFO FLW-0964] before the ECO: worst setup -23.9 ps, worst hold +9.3 ps
   [INFO FLW-0965] round 1: 5 endpoints under +10.0 ps, 37 cells to SLVT, worst setup now +13.8 ps
   [INFO FLW-0967] after the ECO: 37 cells to SLVT, worst setup +13.8 ps, worst hold +8.5 ps

The flow's reading (both corners in one session, the flow's SPEF) is 17 ps more pessimistic
than sign-off's on that path. The swapped cells are listed in the ECO's log (FLW-0968). Seven
of them are hold buffers on the swapped paths; no swap had to go back for hold.

Sign-off (run 3)
----------------

``make signoff`` at b6e76f1 (34 minutes for the ECO, the checks, the sign-off run and the views):

.. code-block:: text

   SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass
     - Fourth pass
   * - routing
     - 0 violations, 0 opens, 0 shorts
     - 0 violations, 0 opens of 77,209 nets, 0 shorts
   * - DRC (258 rules)
     - passes
     - passes
   * - LVS (traced, no deck)
     - 0 shorts, 0 opens
     - 0 shorts, 0 opens of 77,211 nets
   * - setup, SS, func
     - +14.2 ps
     - +21.4 ps (``u_sched.plane_bx1_1[0]`` to ``u_sched.result_box[2]``)
   * - hold, FF, func
     - +10.3 ps
     - +3.0 ps (``m_axi_rdata[248]`` to ``u_fill.carry_pixel[24]``)
   * - slew, SS
     - 0 pins over, worst 0.307 ns
     - 0 pins over, worst 0.284 ns
   * - clock-pin slew, TT
     - 46.2 ps
     - 40.2 ps
   * - port skew, core_clk, SS / TT / FF (limit 50)
     - 60.3 / 44.1 / 35.7 ps
     - 38.5 / 27.8 / 23.0 ps, 0 of 728 port registers over
   * - port skew, hclk, SS (limit 125)
     - 16.3 ps
     - 16.1 ps
   * - IR drop, VDD / VSS
     - 1.62% / 1.64%
     - 1.62% / 1.64%
   * - power (workload, SS)
     - 85.3 mW
     - 85.3 mW
   * - cells, cell area
     - 76,278, 10,226 um2
     - 76,733, 10,256 um2

The hold slack at FF fell from +10.3 to +3.0 ps, on an AXI read data input into the fill's
carry register; it passes, with little margin. The project's own checks passed in the same
``make signoff``: the four-state reset check, the targets on the ECO's database (55.35%
starting utilization, die 187.11 x 125.28 um, SLVT 10.5% of 76,733 cells, 16 chains holding all
9,321 scan flops), the scan shift simulation and its self-test (both broken databases failed).
``make loop-corners`` on sign-off's extraction:

.. code-block:: text

   corner check  slack (ps)  stages  start -> end
   SS     setup        51.5      11  u_stepper.cur_served[1]$_SDFF_PP0_ -> u_stepper.u_coord_gate.u_icg/ENA
   SS     hold         55.7       3  u_stepper.cur_fits[7]$_DFF_P_ -> u_stepper.cur_served[3]$_SDFF_PP0_/D
   TT     setup       325.0      11  u_stepper.cur_served[1]$_SDFF_PP0_ -> u_stepper.u_coord_gate.u_icg/ENA
   TT     hold         37.6       3  u_stepper.cur_fits[7]$_DFF_P_ -> u_stepper.cur_served[3]$_SDFF_PP0_/D
   FF     setup       481.0      11  u_stepper.cur_served[1]$_SDFF_PP0_ -> u_stepper.u_coord_gate.u_icg/ENA
   FF     hold         26.0       3  u_stepper.cur_fits[7]$_DFF_P_ -> u_stepper.cur_served[3]$_SDFF_PP0_/D

   corner clock      earliest      mean    latest
   SS     core_clk      306.9     368.6     461.0
   SS     hclk          215.3     247.6     282.4
   TT     core_clk      225.6     268.7     337.3
   TT     hclk          156.3     179.9     207.0
   FF     core_clk      180.0     212.7     267.9
   FF     hclk          122.5     140.9     164.0

``make views`` built every hand-off view from the ECO's database, and ``make views-read`` found
the models' input arcs equal to the block's, their latest output arcs 5.7 to 14.0 ps later
than the block's, and their earliest output arcs later (``ahb_hreadyout`` by 262.1 ps at SS),
as in the third pass (build/views/read.rpt).

Noticed and left
----------------

* Hold at FF is +3.0 ps. The 506 hold buffers of the second repair round, and the bank
  channel mouths where hold buffers gather, are unchanged in kind from the third pass.
* The port-register balance costs about four minutes of the clock-tree stage (eleven
  estimates of the parasitics on the whole die).

Record and release
------------------

In the same clone, on the same signed database, with no stage rerun:

* ``signoff run --record`` at b6e76f1 (18 minutes) renewed ``runs/signoff.csv`` (5939565):

  .. code-block:: text

     SIGNOFF PASS wrp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``signoff run --release`` at 5939565 (17 minutes), with the release bars and the record
  compared against the renewed ``runs/signoff.csv``; its report says ``release: true``:

  .. code-block:: text

     SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
