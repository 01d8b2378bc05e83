Release run of 1.2.1: the metal-only ECO on release 1.2
=======================================================

A fresh clone of the branch ``release-1.2.1`` beside the checkout (``/work/wrp-rel121``) at
2317952, with an empty build folder (``/var/cache/wrp-rel121-build``, linked as ``build``),
ran ``make signoff``. Release 1.2's tree (``build/release-1.2``) was laid out by hand as the
make rule does (``git archive 32e5918`` and ``release.commit``), and its build folder was a
copy of release 1.2's release-run build folder (runs/eighth_pass.rst): ``make -C
build/release-1.2 eco`` then found every stage up to date and ran nothing, so the base database
is byte for byte the one that release 1.2 signed. The new RTL was synthesized for
``files.synth`` in the same clone.

Metal stage
-----------

``make metal`` (02:24 to 02:57) ran ``flow/tcl/metal_eco.tcl`` on a copy of release 1.2's
``eco/6_final.odb`` in the ``metal`` flow variant, then the stock final report and GDS steps.

.. code-block:: text

   [INFO FLW-0962] 37 connections changed on 27 nets, 14 spare cells used
   detailed route markers after each pass: 888, 775, 765, 25, 0
   [INFO DRT-0267] cpu time = 05:20:25, elapsed time = 00:27:13, memory = 26980.59 (MB), peak = 31077.05 (MB)

The change list is the one of the trial on the sixth pass (runs/metal_eco_trial.rst),
unchanged: every instance, pin, net and clock leaf it names exists on release 1.2's database
(``metal_eco.tcl`` stops on any that does not). The
hand-off netlist ``build/views/wrp.v`` holds the spare cells, as release 1.2's does (2,142 and
2,150 lines name a ``spare_g`` cell or net). The new inputs' slack on placement estimates before routing was at least +64.8 ps of setup
and +25.7 ps of hold (``spare_g01_dff_0/D`` and ``spare_g09_dff_1/D``; FLW-0960 lines). The
ECO's ``6_final.def`` holds 129,652 patch shapes, as release 1.2's, and the GDS merge joined no
path.

Sign-off
--------

``make signoff``'s own checks passed: the targets check (14 spare cells in use, starting
utilization 55.62% on release 1.2's netlist, the new RTL's 54.77% printed beside it), scan
shift and its self-test, the stepper loop on the final database, the pictures, and the frozen
self-test, whose wrong ECO (``spare_g01_dff_0`` moved by one site) failed as it must:

.. code-block:: text

   fail base_layers: 2 changes: spare_g01_dff_0 (SDFHx1_ASAP7_75t_L gone from 28.944 11.34 R0), spare_g01_dff_0 (SDFHx1_ASAP7_75t_L new at 28.998 11.34 R0)

Its sign-off run (``build/signoff/full``) failed only the record, since the figures moved:

.. code-block:: text

   PASS  frozen       5 of 5 items passed (base_layers, ports, pins, pin_order, outline: 0 changes)
   PASS  equiv        6 of 6 items passed (9,341 registers' next states, 9,324 clocks and resets)
   PASS  crossings    9 of 9 items passed (u_frame.frame_busy: 7 crossings, 6 in release 1.2)
   PASS  lock, placement, grid, size, structure, design, electrical, parasitics, macros, bench,
         slack, corners, coverage, lvs, constrained, clocks, sdc, exceptions, power,
         gatesim (24 of 24), drc, routing, ir, mutants, rtl, goals
   FAIL  record       16 of 18 items passed
           fail excepted_endpoints: 2728, recorded as 2726 (within 0.02)
           fail synth_cells: 70208, recorded as 71915 (within 1.44e+03)
   SIGNOFF FAIL wrp (not signed off): 29 passed; failed: record

``gatesim`` ran the new bench, with its ``STREAM_STALL`` checks, on the netlist synthesized
from the new RTL and on the ECO's final netlist, twelve runs each from four initial states
(24 of 24 items). Both record moves come from the change: the new synchronizer's two stages add two excepted endpoints,
and ``synth_cells`` counts the netlist synthesized from the new RTL, which ABC mapped with 1,707
fewer cells (12,472 um2 against 12,665) for a change of three registers and a few gates. The
laid-out cells are release 1.2's. A second run with ``--record`` (``build/signoff/record``, 03:37 to 03:55, SIGNOFF PASS, 29
passed) wrote these figures into ``runs/signoff.csv``, which the commit that the release run
reads carries (ebd6f66).

Release run
-----------

The clone was brought to ebd6f66 (the record, the pictures and this file on top of 2317952,
with e6be014's picture script, whose pictures ``make flow-pictures`` had drawn again in the
clone), and ``signoff run signoff/wrp.toml -j 8 --release --out build/signoff/release`` ran
from 03:56 to 04:16 on the same database:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles=35050 bench_pixels_per_lane_cycle=0.9349 synth_cells=70208 die_area_um2=23441
            core_area_um2=22771 cell_area_um2=10433 wire_length_um=5.5215e+05 power_mw=59.225 period_ns=1
            setup_slack_ns=0.021933 hold_slack_ns=0.009838 timed_endpoints=39450 exceptions=22
            excepted_endpoints=2728 max_delays_ns=3 standard_cell_power_mw=22.401
   SIGNOFF PASS wrp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``report.json`` reads verdict PASS and release true, and ``frozen`` 0 changes in
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` against release 1.2's
``eco/6_final.odb``. Release 1.2.1 is ebd6f66.

Against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs/eighth_pass.rst)
     - Release 1.2.1
   * - setup, hold (worst of SS, TT, FF)
     - +21.7 ps, +9.8 ps (+9.836)
     - +21.9 ps, +9.8 ps (+9.838)
   * - worst pin slew (SS; FF)
     - 0.270 ns; 0.283 ns
     - 0.270 ns; 0.283 ns (the same pin)
   * - clock-pin slew at TT; core_clk port skew at SS
     - 35.9 ps; 41.0 ps
     - 35.9 ps; 40.9 ps (728 port registers, 727 before)
   * - IR drop VDD, VSS
     - 0.97%, 0.99%
     - 0.97%, 0.99%
   * - power; standard cells
     - 59.221; 22.397 mW
     - 59.225; 22.401 mW
   * - cell area; wire
     - 10,433 um2; 551,710 um
     - 10,433 um2; 552,150 um
   * - timed endpoints; excepted
     - 39,444; 2,726
     - 39,450; 2,728
   * - registers (equiv); clock pins
     - 9,338; 9,330
     - 9,341; 9,333
   * - stepper loop setup at SS, TT, FF (``make loop-corners``)
     - +54.1, +320.5, +471.2 ps
     - +53.7, +320.3, +470.9 ps
   * - stepper loop hold at SS, TT, FF
     - +65.3, +44.2, +31.7 ps
     - +64.9, +43.9, +31.5 ps
   * - spare cells used; left
     - 0; 800 (and 50 TIELO)
     - 14 in 6 groups; 786

New paths
---------

The new registers' inputs and the new read-mux term, timed on sign-off's extraction of the ECO
with sign-off's libraries, SDC and on-chip variation, one corner a session (an ad hoc OpenSTA
session that reads the files of ``build/signoff/full``; the script is not committed). Sign-off's
own ``slack``, ``corners`` and ``electrical`` checks cover these paths among all others.

.. code-block:: text

   corner  endpoint                          setup (ps)  hold (ps)
   SS      spare_g01_dff_0/D (the flag)          +49.3      +69.7   worst setup from sb_frame_start, the clear term the error flags share
   FF      spare_g01_dff_0/D                    +255.4      +30.0
   SS      spare_g09_dff_0/D (first stage)      +843.0      -       core_clk to hclk, not timed for hold
   FF      spare_g09_dff_0/D                    +923.1      -
   SS      spare_g09_dff_1/D (second stage)    +2303.5      +67.4
   FF      spare_g09_dff_1/D                   +2364.0      +27.5
   SS      through _106295_/A2 to ahb_hrdata[6] +521.2     +211.2
   FF      through _106295_/A2 to ahb_hrdata[6] +983.3     +105.6

The worst slew on an input of the new nets is 73.6 ps at SS (``spare_g09_dff_0/D``, the flag's
net from group 1 to group 9, driven by an INVx1), against the limit of 320 ps.

Spares used and left by region (``make flow-pictures``, the ECO picture's log, from e6be014's
``flow/layout_pictures.py``):

.. code-block:: text

   eco: 14 spare cells used in 6 groups, 786 left, 1 other cells reconnected, 495 um of new wire
   eco:   north banks    4 groups    0 used   64 left
   eco:   north east    12 groups    4 used  188 left
   eco:   north west     8 groups    0 used  128 left
   eco:   south banks    4 groups    1 used   63 left
   eco:   south east    12 groups    0 used  192 left
   eco:   south west    10 groups    9 used  151 left

"west" is west of the bank columns (mesh RAM, read master, AHB and frame control), "banks"
between the bank columns, "east" east of them (lanes and packer); a group counts where its
centre lies. The ECO's wires over the spare map are in ``runs/wrp_eco.png``.
