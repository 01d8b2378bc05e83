Ninth full pass: release run of 1.3
===================================

The checkout at f0f256a, with an empty build folder (``/var/cache/wrp-s22-build``, linked as
``build``), ran ``make signoff`` once, from 10:10 to 12:06 (stage stamps: synthesis 10:12,
floorplan 10:14, placement 10:26, clock tree 10:32, route 11:23, final 11:27, ECO 11:35; the
sign-off run, the views, the stepper loop and the power split followed). The commits after
f0f256a up to the record change no input of the flow (documents, the testbench and the
Makefile's crossing bounds targets). Its sign-off run failed only ``record``, as a new
synthesis must. A ``--record`` run wrote ``runs/signoff.csv``, and ``signoff run --release``
ran at the commit that holds it, 8650cc3 (below).

What changed since release 1.2.1
--------------------------------

The RTL: 1.2.1's ``CORE_STATUS[6]`` ``STREAM_STALL``, which release 1.2.1 built from spare
cells by a metal ECO, and the copy handshake's mend (01f5c7e). The core raised ``copy_req`` in
``COPY_WAIT`` even while it saw the AHB reset and gave it up a cycle later. With
``ahb_hresetn``'s release at its 2000 ps bound and ``copy_req`` at its 1000 ps bound, the
fall could reach the AHB side's synchronizer exactly at the second ``hclk`` edge out of reset,
whose sample the AHB side trusts, and a ``COMMIT`` in the first two cycles after the reset was
then lost. The core now raises ``copy_req`` only while it does not see the AHB reset and gives
the copy up from ``COPY_WAIT``; ``make crossing-bounds`` shows the loss on 1.2.1's module and
none on this one (doc/verification.rst, Crossings at their bounds).

So the layout is new: ``make`` builds no release 1.2 database and no metal stage, and the
floorplan and targets checks judge the starting utilization on this RTL's synthesis. The
outline, pins, grid, spare groups and every flow script are release 1.2's.

Synthesis gave 72,361 cells (release 1.2: 71,915; the 1.2.1 RTL without the mend: 70,208),
9,058.9 um2 of standard cells and 55.81% starting utilization (targets 56 +- 1). Global
routing ended with no overflow, and the detailed route read 28,155, 3,730, 2,597, 72, 12, 12
and 0 markers (41.3 min, 28.5 GB peak). The clock tree stage read +30.4 ps of setup and
+13.4 ps of hold after its repair, and the final report +15.0 ps of setup before the ECO. The
ECO's log:

.. code-block:: text

   [INFO FLW-0987] worst register clock pin slew at the slow corner: 51.6 ps (u_ahb.gen_eye\[0\].gen_base\[1\].low_reg\[13\]$_DFF_P_/CLK)
   [INFO FLW-0991] port registers: latest +47.0 ps off the mean at the slow corner before, +39.6 after (u_stepper.row_op\[3\]$_SDFF_PP0_/CLK), earliest -42.1 (u_window.gen_lane\[3\].fx\[0\]$_DFF_P_/CLK); 1 clock buffers to SLVT
   [INFO FLW-0964] before the ECO: worst setup +9.0 ps, worst hold +7.8 ps
   [INFO FLW-0976] loop round 1: 1 loop endpoints under +50.0 ps, 7 cells to SLVT
   [INFO FLW-0972] power recovery: 8402 cells stay one flavour slower
   [INFO FLW-0978] hold: 1 scan hops under +10.0 ps, launch flops to RVT, worst hold now +10.9 ps
   [INFO FLW-0967] after the ECO: 10 cells to SLVT, worst setup +14.6 ps, worst hold +10.9 ps

Sign-off
--------

``make signoff``'s run (``build/signoff/full``):

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, bench, coverage, macros,
         crossings, parasitics, electrical, slack, corners, lvs, power, exceptions, clocks,
         constrained, sdc, ir, gatesim (24 of 24), drc, routing, mutants, rtl, goals
   FAIL  record       16 of 18 items passed
           fail excepted_endpoints: 2730, recorded as 2728 (within 0.02)
           fail synth_cells: 72361, recorded as 70208 (within 1.4e+03)
   N/A   frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=72361 die_area_um2=23441 core_area_um2=22771 cell_area_um2=10546
            wire_length_um=5.6174e+05 power_mw=59.618 setup_slack_ns=0.015565
            hold_slack_ns=0.010898 timed_endpoints=39456 exceptions=22 excepted_endpoints=2730
            standard_cell_power_mw=22.794
   SIGNOFF FAIL wrp (not signed off): 28 passed; failed: record

The record held release 1.2.1's synthesis of the RTL without the mend. The cause of the two
more excepted endpoints was not traced. In 1.2.1 the first stage of ``STATUS`` bit 6's
synchronizer was a spare flop outside the scan chains, and here it is a scan flop of the RTL.
A second run with ``--record`` (``build/signoff/record``, 12:07 to 12:25) read SIGNOFF PASS
(28 passed, the record not compared) and wrote these figures into ``runs/signoff.csv``.

Release run
-----------

At 8650cc3 (the record, the pictures and this file's first form on top of the commits above),
``signoff run signoff/wrp.toml -j 8 --release --out build/signoff/release`` ran from 12:25 to
12:45 on the same database:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles=35050 bench_pixels_per_lane_cycle=0.9349 synth_cells=72361 die_area_um2=23441
            core_area_um2=22771 cell_area_um2=10546 wire_length_um=5.6174e+05 power_mw=59.618 period_ns=1
            setup_slack_ns=0.015565 hold_slack_ns=0.010898 timed_endpoints=39456 exceptions=22
            excepted_endpoints=2730 max_delays_ns=3 standard_cell_power_mw=22.794
   SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` reads verdict PASS and release true. Release 1.3 is 8650cc3.

Figures
-------

Against release 1.2.1 (runs/metal_eco_release.rst) and release 1.2 (runs/eighth_pass.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.2.1
     - 1.3 (this pass)
   * - setup, hold (worst of SS, TT, FF)
     - +21.7 ps, +9.8 ps
     - +21.9 ps, +9.8 ps
     - +15.6 ps, +10.9 ps
   * - worst pin slew (SS; FF)
     - 0.270 ns; 0.283 ns
     - 0.270 ns; 0.283 ns
     - 0.283 ns; 0.267 ns (``u_ahb.gen_eye[0].gen_base[2].high_reg[7]/SE``)
   * - clock-pin slew at TT; core_clk port skew at SS
     - 35.9 ps; 41.0 ps
     - 35.9 ps; 40.9 ps
     - 44.3 ps; 42.1 ps
   * - IR drop VDD, VSS
     - 0.97%, 0.99%
     - 0.97%, 0.99%
     - 0.97%, 0.98%
   * - power; standard cells; macros
     - 59.22; 22.40; 36.82 mW
     - 59.23; 22.40; not recorded
     - 59.62; 22.79; 36.82 mW
   * - clock, sequential, combinational
     - 4.21, 6.41, 11.77 mW
     - not recorded
     - 4.31, 6.43, 12.06 mW
   * - cell area; wire
     - 10,433 um2; 551,710 um
     - 10,433 um2; 552,155 um
     - 10,546 um2; 561,741 um
   * - hold buffers (tree, global route)
     - 3,392 (3,118, 274)
     - 3,392 (no new one)
     - 3,864 (3,187 and 376 in the tree stage's two repairs, 301)
   * - bench, gate-level, equiv, mutants, coverage
     - pass
     - pass
     - pass (gate level 24 of 24, equiv 9,341 registers, mutants 30 of 30 and 19 of 20,
       lines 100%, branches 98.7%)

The standard cells rose by 0.39 mW to 22.79 mW, under the goal of 23.17 mW, and the block by
0.39 mW to 59.62 mW: combinational +0.29, clock +0.10 and sequential +0.02 mW against release
1.2. This layout has 446 more synthesized cells and 472 more hold buffers than 1.2's. Neither
the share of each in the rise nor the cause of the extra hold buffers was traced.
The spares read 0.010 mW (``make power-by-unit``), none is in use, and the 100 spare flops
stay out of the scan chains.

Stepper loop
------------

``make loop-corners``, one corner a session on the sign-off run's parasitics:

.. code-block:: text

   corner check  slack (ps)  stages  start -> end
   SS     setup        98.4      12  u_stepper.cur_served[0]$_SDFF_PP0_ -> u_stepper.u_coord_gate.u_icg/ENA
   SS     hold         71.2       3  u_stepper.cur_fits[12]$_DFF_P_ -> u_stepper.cur_served[0]$_SDFF_PP0_/D
   TT     setup       346.8      13  u_stepper.cur_negative$_DFF_P_ -> u_stepper.u_coord_gate.u_icg/ENA
   TT     hold         49.8       3  u_stepper.cur_fits[12]$_DFF_P_ -> u_stepper.cur_served[0]$_SDFF_PP0_/D
   FF     setup       483.7      13  u_stepper.cur_negative$_DFF_P_ -> u_stepper.u_coord_gate.u_icg/ENA
   FF     hold         36.6       3  u_stepper.cur_fits[12]$_DFF_P_ -> u_stepper.cur_served[0]$_SDFF_PP0_/D

Release 1.2 read +54.1, +320.5 and +471.2 ps of setup and +65.3, +44.2 and +31.7 ps of hold.
The ECO moved 7 of the loop's cells to SLVT for one endpoint under its +50 ps margin. The
block's worst setup path (+15.6 ps at SS) starts in the stepper, ``coord_group[0]`` to
``coord_u[34]``, outside the loop.

Hold at FF
----------

Sign-off's worst hold is +10.9 ps at FF, on the scan hop ``u_fill.gen_desc[11].entry_data[0]``
to ``u_fill.gen_desc[5].entry_data[10]/SI``, which the ECO's hold step brought from +7.8 ps.
The write-enable path that set release 1.2's +9.8 ps is above it on this database.

Pictures
--------

``make flow-pictures`` wrote ``runs/wrp_units.png`` and ``runs/wrp_clock.png``, and ``make
flow-image-final`` wrote ``runs/wrp_final.png`` from this database. The first two are also
kept as ``runs/ninth_pass_units.png`` and ``runs/ninth_pass_clock.png``.

Not checked
-----------

Sign-off's ``slack`` check judges the crossings against their bounds, and the margins in the
specification's table of handshake guards rest on those bounds, not on the routed delays. An
ad hoc OpenSTA run on this database with the flow's own extraction at the slow corner (its
script is not committed) read the routed delays well inside the bounds: ``copy_req`` 195 ps of
1000 to its first stage, ``copy_ack`` 157, ``mesh_req`` 133 and ``mesh_ack`` 165 ps, and
536 ps of slack from ``ahb_hresetn`` and 822 ps from ``core_rst_n`` against their 2000 ps
bounds. The cause of the 472 more hold buffers was not traced.
