Third full pass
===============

One ``make signoff`` in a fresh clone of 1564897 beside the checkout (``/work/wrp-release``),
with an empty build folder, ran synthesis to the final stage, and its timing ECO stopped in
detailed routing (DRT-1231, below). The clone then ran ``make signoff`` at 266ba93, which changes
only the ECO script and its settings, and the ECO stopped again. At 326ba7c the checks and the
sign-off read the final stage's database, and the clone's third ``make signoff`` ran only the
checks, the sign-off run and the views. No stage was rerun and no step was run by hand.

What changed since the second pass
----------------------------------

* RTL (1eb49fe): eight copies of the eye select register, each driving 21 of the 166 eye
  multiplexers, for the 131.3 ps setup miss from ``u_frame.frame_eye``.
* Placement (1564897): no hclk region (corner_placement.rst).
* Clock tree (d953aef): leaf clusters of 10 sinks within 20 um, and registers over 20 um from
  their clock buffer moved to a nearer buffer of their tree or given a buffer of their own.
* Power grid (d953aef): the M5 to M8 stacks keep five rows of cuts (M6.W.2).
* Detailed routing: up to 20 passes.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Second pass
     - Third pass
   * - synthesis
     - cells, area, flops
     - 70,734, 8,884.2 um2, 9,313
     - 71,403, 8,954.2 um2, 9,321
   * - placement
     - worst setup slack, TNS (flow estimate)
     - -6.8 ps, -10.5 ps
     - -29.0 ps, -54.1 ps
   * - clock tree
     - registers over 20 um from their clock buffer
     - 52 over 25 um
     - 149, of which 90 moved and 29 buffered
   * - clock tree
     - hold buffers, setup and hold after repair
     - 3,111, +4.4 ps, +14.4 ps
     - 3,811, +30.5 ps, +14.2 ps
   * - global route
     - overflow, extra iterations, wire length
     - 0, 12, 697,991 um
     - 0, 4, 656,864 um
   * - global route
     - usage M2, M3
     - 51.6%, 48.6%
     - 50.9%, 49.1%
   * - global route
     - worst setup slack after repair
     - -92.5 ps
     - +28.8 ps
   * - detailed route
     - markers after each pass
     - 31,708, 7,018, 5,796, 2,302, 1,662, 1,410 (stopped)
     - 25,275, 3,529, 2,325, 64, 12, 10, 0
   * - detailed route
     - time, peak memory (14 threads)
     - 87 min, 30.8 GB
     - 61 min, 28.3 GB
   * - final report
     - worst setup slack, TNS (extracted, flow)
     - -131.3 ps, -2,314 ps
     - +13.4 ps, 0

The corner's cell density after global route is in ``corner_grt_density.png`` and its
estimated congestion in ``corner_grt_rudy.png`` (``make flow-heat``). The highest 4 um bin of
the corner (x 0 to 60 um, y 0 to 40 um) read 81% (16 bins over 75%, against 24 in the second
pass). The picture's own grid is offset from ours and shows one bin at 86%. That is over the
80% bound of corner_placement.rst, and detailed routing still cleared the whole die in seven
passes.

ECO
---

The ECO read the final stage's SPEF at both corners (worst setup -3.0 ps, hold +10.3 ps in its
own reading), repaired 18 slew misses (21 buffers, 3 resized cells) and 4 setup endpoints (4 Vt
swaps), and found no hold miss. Its first route, 70 nets, started from 1,121 markers and
stopped in the third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ahb.pending_cfg\[122\]$_DFF_P_/SI does not have access point

The second try (266ba93) routed again every net of a cell within 3 um of a changed cell (7,834
nets) with up to 20 passes. It started from 12,723 markers, reached 1,252 after one pass, and
stopped in the third pass the same way:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sched.slot_tile\[186\]$_DFF_P_/SI does not have access point

Both pins are scan inputs of registers that the ECO did not resize or move. We did not check
where the second lies against the changed cells. Routing the neighbours again did not cure it. The ECO stage stays as
``make eco`` and is out of ``make signoff`` (326ba7c). Still untried: destroying every signal
wire and routing from the guides, which the closing notes of the sign-off tool give as the way
past DRT-1231.

Sign-off
--------

The third ``make signoff`` (326ba7c, 30.7 minutes for the checks, the sign-off run and the views)
ran ``signoff run`` in both modes on the final stage's database. The verdict was SIGNOFF FAIL
with 22 checks passing. Routing, DRC, LVS, slack and electrical failed only on their stale
pending rows, which said "nothing fails under the pending row: remove the row". Those rows are
removed (ec82b04). One miss is real:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.060341 ns (at most 0.05), u_cfg_sync.rdata_part_reg[15]$_DFF_P_/CLK
        at 0.4311, mean 0.3708; 4 of 730 port registers over

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass
     - Third pass
   * - routing
     - 1,286 router markers
     - 0 violations, 0 opens of 76,754 nets, 0 shorts
   * - DRC (258 rules)
     - 384 markers in 16 rules
     - passes
   * - LVS (traced, no deck)
     - 56 shorts
     - 0 shorts, 0 opens of 76,756 nets
   * - setup, SS, func
     - -131.3 ps (60 endpoints)
     - +14.2 ps (``m_axi_rdata[194]`` to ``u_fill.write_data3[32]``)
   * - hold, FF, func
     - +5.9 ps
     - +10.3 ps (``gen_lane[0].u_lane.s2_upper[17]`` to ``u_window`` scan input)
   * - slew, SS
     - 317 pins over 0.32 ns, worst 0.606 ns
     - 0 pins over, worst 0.307 ns
   * - clock-pin slew, TT
     - 121.8 ps, 1 pin over 60 ps
     - 46.2 ps, 0 pins over
   * - port skew, core_clk, SS / TT / FF
     - 74.2 / 65.9 / 61.6 ps
     - 60.3 / 44.1 / 35.7 ps (limit 50)
   * - IR drop, VDD / VSS
     - 0.87% / 0.90%
     - 1.62% / 1.64% (limit 2%)
   * - power (workload, SS)
     - 86.2 mW
     - 85.3 mW

The IR drop rose with the five-row power stacks (fewer cuts from M5 to M8) and stays under the
2% limit. The four registers over the port skew limit are ``u_cfg_sync.rdata_part_reg``, the
mesh read word held for the AHB side. Their clock comes through the capture clock gate
``u_cfg_sync.u_capture_gate``, whose branch arrives 60 ps after the registers' mean at SS. The
clock-tree stage balances gated branches only coarsely. We did not fix this branch in this pass.

The project's own checks passed in the same run: the four-state reset check, the targets on the
final database (55.35% starting utilization, die 187.11 x 125.28 um, SLVT 10.6% of 76,278 cells,
16 chains holding all 9,321 scan flops), the scan shift simulation and its self-test (both
broken databases failed). ``make loop-corners`` read the stepper loop on sign-off's extraction:

.. code-block:: text

   corner check  slack (ps)  stages  start -> end
   SS     setup        59.9      11  u_stepper.cur_served[1]$_SDFF_PP0_ -> u_stepper.u_coord_gate.u_icg/ENA
   SS     hold         55.2       3  u_stepper.cur_fits[7]$_DFF_P_ -> u_stepper.cur_served[3]$_SDFF_PP0_/D
   TT     setup       332.0      11  u_stepper.cur_served[1]$_SDFF_PP0_ -> u_stepper.u_coord_gate.u_icg/ENA
   TT     hold         37.1       3  u_stepper.cur_fits[7]$_DFF_P_ -> u_stepper.cur_served[3]$_SDFF_PP0_/D
   FF     setup       487.2      11  u_stepper.cur_served[1]$_SDFF_PP0_ -> u_stepper.u_coord_gate.u_icg/ENA
   FF     hold         25.8       3  u_stepper.cur_fits[7]$_DFF_P_ -> u_stepper.cur_served[3]$_SDFF_PP0_/D

   corner clock      earliest      mean    latest
   SS     core_clk      310.1     370.8     458.9
   TT     core_clk      227.5     269.8     334.5
   FF     core_clk      178.9     213.4     265.2

The loop figures are for its functional endpoints (D and clock-gate enable). The hand-off views
(``make views``) were built from the same database, and ``make views-read`` found the models'
input arcs equal to the block's and their latest output arcs 6 to 14 ps later. Their earliest
output arcs are later than the block's (``ahb_hreadyout`` by 262.6 ps at SS), so hold at the
SoC's inputs must be read from the flat figures (doc/integration.rst).

Not done in this pass
---------------------

* The timing ECO, which stops in detailed routing (above).
* The port skew of the capture gate's branch.

Record
------

With the stale rows removed, ``signoff run --record`` on the same database in the same clone
(ec82b04, 17.9 minutes) gave the verdict and renewed ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN wrp (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
