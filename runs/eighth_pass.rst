Eighth full pass: release run of 1.2
====================================

A fresh clone of main beside the checkout (``/work/wrp-rel12c``) at 32e5918, with an empty
build folder (``/var/cache/wrp-rel12c-build``, linked as ``build``), ran ``make signoff`` once,
from 00:23 to 02:40 (stage stamps: synthesis 00:25, floorplan 00:28, placement 00:40, clock
tree 00:47, route 01:41, final 01:45, ECO 01:58; the sign-off run, the views, the stepper loop
and the power split followed). Its sign-off run read **SIGNOFF PASS** (29 passed), and
``signoff run --release`` then ran in the same clone (below).

What changed since the seventh pass
-----------------------------------

Two flow scripts (e5fd276); the RTL, the constraints, the floorplan and the placement hooks
are the seventh pass's:

* the clock tree stage moves a register whose clock net also feeds clock buffers or gates to
  the nearest leaf net of its own tree (``flow/tcl/cts_post.tcl``);
* the timing ECO routes nothing: its clock step only swaps the buffers on late port registers'
  clock paths to SLVT and reports the worst register clock pin (``flow/tcl/eco_clock.tcl``).

Synthesis, floorplan and placement reproduced the seventh pass. The clock tree stage moved the
same three registers as the trial of e5fd276 on the sixth pass's placement
(runs/seventh_pass.rst), and the detailed route read the same markers after each pass (27,013,
3,793, 2,548, 47, 1, 1, 0; 44.7 min, 28.8 GB peak). The ECO's log:

.. code-block:: text

   [INFO FLW-0987] worst register clock pin slew at the slow corner: 45.7 ps (u_ahb.gen_eye\[0\].gen_base\[2\].low_reg\[14\]$_DFF_P_/CLK)
   [INFO FLW-0991] port registers: latest +51.8 ps off the mean at the slow corner before, +39.3 after (u_stepper.next_fx\[8\]$_SDFF_PP0_/CLK), earliest -41.0 (u_fill.bank_wen\[0\]$_SDFF_PN0_/CLK); 8 clock buffers to SLVT
   [INFO FLW-0967] after the ECO: 0 cells to SLVT, worst setup +21.0 ps, worst hold +9.8 ps

Its ``6_final.def`` holds 129,652 patch shapes, and the GDS merge joined no path
(``6_1_merge.log`` has no "Joining path" line).

Sign-off
--------

``make signoff``'s run (``build/signoff/full``):

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, equiv, bench, macros,
         parasitics, electrical, slack, corners, coverage, lvs, clocks, constrained, exceptions,
         sdc, power, routing, ir, gatesim (24 of 24), drc, mutants, rtl, goals, record
   N/A   frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=71915 die_area_um2=23441 core_area_um2=22771 cell_area_um2=10433
            wire_length_um=5.5171e+05 power_mw=59.221 setup_slack_ns=0.02166
            hold_slack_ns=0.009836 standard_cell_power_mw=22.397
   SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/wrp.toml -j 8 --release --out build/signoff/release`` in the same clone
(02:58 to 03:17) repeated every check with the release bars:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles=35050 bench_pixels_per_lane_cycle=0.9349 synth_cells=71915 die_area_um2=23441
            core_area_um2=22771 cell_area_um2=10433 wire_length_um=5.5171e+05 power_mw=59.221 period_ns=1
            setup_slack_ns=0.02166 hold_slack_ns=0.009836 timed_endpoints=39444 exceptions=22
            excepted_endpoints=2726 max_delays_ns=3 standard_cell_power_mw=22.397
   SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` reads verdict PASS and release true. A third run with ``--record``
(``build/signoff/record``) wrote ``runs/signoff.csv``, which is committed as release 1.2's
record.

Against release 1.1 (runs/fifth_pass.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass (1.1)
     - Eighth pass (1.2)
   * - setup, hold (worst of SS, TT, FF)
     - +12.3 ps, +9.9 ps
     - +21.7 ps, +9.8 ps
   * - worst pin slew (SS; FF)
     - 0.308 ns (``_099831_/A``)
     - 0.270 ns; 0.283 ns (``_127352_/B``)
   * - clock-pin slew at TT; core_clk port skew at SS
     - 39.8 ps; 42.6 ps
     - 35.9 ps; 41.0 ps (``u_fill.bank_wen[0]``, early)
   * - IR drop VDD, VSS
     - 0.97%, 0.98%
     - 0.97%, 0.99%
   * - power; standard cells; macros
     - 59.27; 22.46; 36.81 mW
     - 59.22; 22.40; 36.82 mW
   * - clock, sequential, combinational
     - 4.21, 6.48, 11.77 mW
     - 4.21, 6.41, 11.77 mW
   * - cell area; wire
     - 10,258 um2; 554,794 um
     - 10,433 um2 (114.5 of it spares); 551,710 um
   * - hold buffers (tree, global route)
     - 3,221 (3,042, 179)
     - 3,392 (3,118, 274)
   * - bench, gate-level, equiv, mutants, coverage
     - pass
     - pass (gate level 24 of 24, equiv 9,338 registers, mutants 30 of 30 and 19 of 20)

The spares read 0.010 mW on the workload (``make power-by-unit``: 0.002 sequential, 0.008
combinational, all leakage); the database holds 171,930 instances, 94,258 of them fill, decap
and taps, and 850 spares.

Stepper loop
------------

``make loop-corners``, one corner a session on the sign-off run's parasitics:

.. code-block:: text

   corner check  slack (ps)  stages  start -> end
   SS     setup        54.1      11  u_stepper.cur_served[3]$_SDFF_PP0_ -> u_stepper.u_coord_gate.u_icg/ENA
   SS     hold         65.3       3  u_stepper.cur_fits[6]$_DFF_P_ -> u_stepper.cur_served[2]$_SDFF_PP0_/D
   TT     setup       320.5      10  u_stepper.cur_served[0]$_SDFF_PP0_ -> u_stepper.u_coord_gate.u_icg/ENA
   TT     hold         44.2       3  u_stepper.cur_fits[6]$_DFF_P_ -> u_stepper.cur_served[2]$_SDFF_PP0_/D
   FF     setup       471.2      10  u_stepper.cur_served[0]$_SDFF_PP0_ -> u_stepper.u_coord_gate.u_icg/ENA
   FF     hold         31.7       3  u_stepper.cur_fits[6]$_DFF_P_ -> u_stepper.cur_served[2]$_SDFF_PP0_/D

Release 1.1 read +27.4, +304.8 and +465.3 ps of setup and +96.1, +65.7 and +46.5 ps of hold;
release 1.0 read +51.5 ps of setup at SS. The SS setup path is the seventh pass's (+89.8 ps)
cell for cell, with two cells one flavour slower: ``_113708_`` (AO222x2) in RVT, not SLVT
(73.3 ps against 42.3), and ``place5062`` (BUFx3) in LVT, not SLVT (45.7 against 40.4). The
seventh pass's ECO had moved 7 cells to SLVT to bring the loop's paths to its +50 ps margin;
on this database the ECO read the loop above that margin and moved none. The power recovery
touched none of the path's cells. The loop's margin is now above release 1.0's.

Hold at FF
----------

Sign-off's worst hold is +9.8 ps at FF (+9.836), 0.1 ps under release 1.1's +9.9 ps, on
``u_fill.bank_wen[1]`` to ``gen_bank[1].u_bank.u_ram/wen_in``: a logic path into a bank's write
enable, whose capture side is the bank's gated write clock with the macro's 50 ps library hold
time (the macro's placeholder view, so an estimate). Before the ECO the flow read -1.0 ps of
worst hold; its hold step moved the launch flops of the seven scan hops under +10 ps to RVT,
and the flow then read +9.8 ps. The step does not touch logic paths (runs/sixth_pass.rst, Hold
at FF), so this path keeps its value from the route. The loop's hold and every scan hop stay
above it.
None of runs/hold_buffers.rst's fixes was built in this run; the hold buffers rose from 3,221
to 3,392.

Pictures
--------

``make flow-pictures`` wrote ``runs/wrp_units.png`` (cells by unit, the spare groups ringed),
``runs/wrp_clock.png`` and ``runs/wrp_final.png`` from this database, and they are committed
from the clone. The first two are also kept as ``runs/eighth_pass_units.png`` and
``runs/eighth_pass_clock.png``, since a later release draws its own.
