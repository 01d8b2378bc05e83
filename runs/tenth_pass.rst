Tenth full pass: main after release 1.3
=======================================

The checkout at 12010be, with an empty build folder (``/var/cache/wrp-s25-build``, linked as
``build``), ran ``make signoff`` once, from 02:35 to 05:17 (stage stamps: synthesis 02:37,
floorplan 02:40, placement 02:54, clock tree 03:02, route 04:12, final 04:17, ECO 04:30; the
project's checks, the sign-off run, the views, the stepper loop and the power split followed).
It is not a release run: ``signoff run --release`` was not run on it, and release 1.3 stays
8650cc3 (runs/ninth_pass.rst).

What changed since release 1.3
------------------------------

No input of the flow: the RTL, the constraints and the flow scripts are release 1.3's. The
commits after 8650cc3 change the bench (``tb/wrp_tb.sv``), the test cases (the ``bottom``
case), ``design.json``'s bench runs, the project's checks (``make listed-mutants`` and its
selftest, in ``make ci`` and ``make signoff``), the Makefile and the documents.

The layout came out the same as the ninth pass's at every figure read: 72,361 cells from
synthesis; detailed-route markers 28,155, 3,730, 2,597, 72, 12, 12 and 0 (55.6 min, 29.1 GB
peak); the ECO's log read the same lines as the ninth pass's, ending in
``after the ECO: 10 cells to SLVT, worst setup +14.6 ps, worst hold +10.9 ps``. The pictures
that ``make signoff`` copies into runs/ (``wrp_units.png``, ``wrp_clock.png``) came out byte for
byte the same as the committed ones (``git status`` showed no change).

Sign-off
--------

In ``make signoff``, ``make listed-mutants`` read ``LISTED MUTANTS PASS (9 of 9 caught)`` and its
selftest failed on both bad inputs, as it must. The sign-off run (``build/signoff/full``):

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, equiv, crossings, parasitics,
         electrical, macros, slack, corners, bench (16 of 16), coverage, lvs, constrained,
         clocks, exceptions, sdc, power, routing, ir, gatesim (24 of 24), drc, mutants, rtl,
         goals, record (18 of 18)
   N/A   rebuilt, frozen, antenna, levels, faults
   figures: bench_cycles=35050 bench_pixels_per_lane_cycle=0.9349 synth_cells=72361
            die_area_um2=23441 core_area_um2=22771 cell_area_um2=10546 wire_length_um=5.6174e+05
            power_mw=59.618 period_ns=1 setup_slack_ns=0.015565 hold_slack_ns=0.010898
            timed_endpoints=39456 exceptions=22 excepted_endpoints=2730 max_delays_ns=3
            standard_cell_power_mw=22.794
   SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` reads verdict PASS and release false (no ``--release``). The stepper loop
read +98.4 ps of setup and +71.2 ps of hold at SS, +36.6 ps of hold at FF, and the power split
4.31, 6.43 and 12.06 mW (clock, sequential, combinational), all as in the ninth pass.
