Second full pass
================

This pass is one ``make signoff`` in a fresh clone of commit 5315059, with an empty build
folder, from synthesis to GDS, the project's own checks and a full ``signoff run``, in one
go (started 14:52, the flow on 8 threads and detailed routing on 14). The RTL is the frozen
RTL of 01984d9, and synthesis gave the same netlist as before: 70,734 cells, 8,884.2 um2,
9,313 flops, 16.8% SLVT.

What changed since the first pass
---------------------------------

Three fixes went in, each for a cause read in the first pass.

* **South-edge pins.** The pin placer had packed the 39 sideband, scan and reset pins into
  3.5 um and 75 AHB pins into 10 um at the east end of their spans, and their input, output
  and hold buffers filled a 4 x 4 um bin to 98% at the hclk region's west end, where all
  363 routing markers lay. ``flow/tcl/pins.tcl`` now spreads each group evenly over its span
  in the order of the mean x of its cells after global placement:

  .. code-block:: text

     [INFO FLW-0930] 39 pins sb_* scan_* core_rst_n spread over x 1.00 to 22.20 um, 0.54 um apart
     [INFO FLW-0930] 90 pins ahb_* hclk spread over x 27.88 to 58.43 um, 0.34 um apart

* **Power grid.** The drop of 3.74% sat at the banks: the current of each bank came down one
  M8 strap, one via stack and one 0.12 um M5 strap. M8 and M9 now repeat every 10.8 um
  (they carry no signals), and the macro grid adds an M5 pair every 2.16 um over each macro,
  tied to the M4 pin rails, the M6 straps and, by stacks, to M8. The first pass's final
  database with only its grid rebuilt by the new ``flow/tcl/pdn.tcl``, run through the
  sign-off IR script with the same instance powers, read:

  ========  ============  ==========
  rail      first pass    new grid
  ========  ============  ==========
  VDD       3.74%         0.87%
  VSS       3.35%         0.90%
  ========  ============  ==========

* **Repair margins.** Extraction had read up to 0.11 ns more slew and 36 ps less setup slack
  at SS than the flow's estimates, so repair now aims at 20% below the slew limit, 10% below
  the capacitance limit, 30 ps of setup and 15 ps of hold.

Clock tree and global routing
-----------------------------

After the tree, repair ended at a setup WNS of +4.4 ps and a hold WNS of +14.4 ps, with
3,111 hold buffers (2,571 in the first pass, at a 10 ps margin). Global routing reached no
overflow after 12 extra iterations (M2 51.6%, M3 48.6%, M4 27.7% usage), 697,991 um. The
repair after it could not recover setup: the flow's figure is -92.5 ps, TNS -1,148 ps. The
worst paths start at ``u_frame.frame_eye``, whose fanout tree ends in a BUFx2 that drives
39 fF (222 ps slew) into the scheduler's address adder (``u_sched.arq_addr``). The slew
margin also added about 4,300 cells from the tree to global routing (80,644 instances).

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31708.
   [INFO DRT-0199]   Number of violations = 7018.
   [INFO DRT-0199]   Number of violations = 5796.
   [INFO DRT-0199]   Number of violations = 2302.
   [INFO DRT-0199]   Number of violations = 1662.
   [INFO DRT-0199]   Number of violations = 1410.

Six passes (the stage's cap of five ends after iteration 5) took 87 minutes at up to 30.8 GB,
and ended with 1,410 markers against 363 in the first pass. Spreading the pins did not clear
the patch; it only showed what fills it. Every marker but 12 lies at x 20 to 50 um, y 0 to
30 um (870 in the 10 um square at x 20, y 10), where the cell area in 4 um bins reads 75 to
102% over a stripe 8 um wide at x 20 to 28 um, with 30 to 40% on either side:

.. code-block:: text

   cells at x 18..30 um, y 0..30 um: 259 hold buffers, 118 u_ahb.pending_cfg,
   88 u_frame.active_cfg, 69 gen_staging part_reg, 66 gen_eye low_reg, 114 placement buffers

The stripe is the hclk region's west edge (x 23.8 um). The AHB registers are pulled west
toward the core logic that reads the 468-bit pending snapshot, so they pile against the
region's edge, and the core registers that take the snapshot pile on the other side of it.
The cure is in placement, not in the pins: a region whose west part is kept at a lower
density, or no hard edge there, so that the two sides of the snapshot spread out.

Final database and own checks
-----------------------------

Fill, the final report and the GDS followed, and ``make signoff`` went on to the project's
own checks on ``6_final.odb``, which all passed:

.. code-block:: text

   ok   starting utilization 55.03% (12531.5 um2 in a 184.95 x 123.12 um core)
   ok   die 187.11 x 125.28 um, ratio 1.494
   ok   SLVT 11.7% of 76594 cells
   ok   16 chains hold all 9313 scan flops
   FLOORPLAN CHECK PASSED
   XCHECK PASS
   SCAN SHIFT PASS
   SCAN SHIFT SELFTEST PASS (the check failed on both broken databases as it must)

The stepper loop (``make loop-final``, extracted): setup +41.4 ps at SS and +480.4 ps at FF
(worst at ``u_stepper.u_coord_gate`` enable), hold +39.9 ps at SS and +13.9 ps at FF (a scan
input of ``u_stepper.cur_xr``).

Sign-off
--------

The ``signoff run`` at the end of ``make signoff`` (``-j 8``) took about 18 minutes. The
clone has no limits folder beside it, so ``lock`` had nothing to compare there; in the
project's own checkout it passes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  crossings    9 of 9 items passed, 95 s
   PASS  bench        16 of 16 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  macros       11 of 11 items passed, 226 s
   PASS  parasitics   3 of 3 items passed, 242 s
   OPEN  electrical   7 of 13 items passed, 242 s
   PASS  corners      11 of 11 items passed, 246 s
   OPEN  slack        35 of 36 items passed, 246 s
   OPEN  lvs          6 of 7 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 344 s
   PASS  exceptions   3 of 3 items passed, 609 s
   PASS  constrained  19 of 19 items passed, 609 s
   OPEN  clocks       11 of 16 items passed, 609 s
   PASS  sdc          21 of 21 items passed, 609 s
   PASS  power        4 of 4 items passed, 741 s
   PASS  gatesim      24 of 24 items passed, 905 s
   OPEN  drc          3 of 19 items passed, 919 s
   FAIL  ir           2 of 3 items passed, 927 s
   PASS  mutants      2 of 2 items passed, 1019 s
   OPEN  routing      4 of 32 items passed, 1026 s
   PASS  rtl          7 of 7 items passed, 1103 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   figures: bench_cycles=35050 bench_pixels_per_lane_cycle=0.9349 synth_cells=70734 die_area_um2=23441 core_area_um2=22771 cell_area_um2=10303 wire_length_um=5.8599e+05 power_mw=86.22 period_ns=1 setup_slack_ns=-0.13126 hold_slack_ns=0.005936 timed_endpoints=39378 exceptions=22 excepted_endpoints=2726 max_delays_ns=3
   SIGNOFF FAIL wrp (not signed off): 20 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The make itself ran 166.6 minutes, from an empty build folder to this line.

Against the first pass:

===================  =============================  =============================
item                 first pass                     second pass
===================  =============================  =============================
IR drop              3.74% VDD, 3.35% VSS           0.87% VDD, 0.90% VSS (passes)
hold                 -1.3 ps at FF                  +5.9 ps at FF (passes)
setup                -35.8 ps, 46 endpoints         -131.3 ps, 60 endpoints
routing markers      363                            1,286
deck markers         139 in 8 rules                 384 in 16 rules
LVS shorts           33                             56
slew over 0.32 ns    170 pins at SS                 317 pins at SS
clock-pin slew       3 pins, 131.7 ps at TT         1 pin, 121.8 ps at TT
port skew            67.9 ps at SS                  74.2 ps at SS
===================  =============================  =============================

The ``ir`` check fails only on its stale pending row, which is now removed.

What is left
------------

* Routing, DRC, LVS and most slew misses: the hclk region's west edge, above. The next pass
  changes placement there, and judges it at global route by the cell density of that stripe.
* Setup: the worst paths come from one weak buffer in ``u_frame.frame_eye``'s fanout. The
  timing ECO stage (``flow/tcl/eco.tcl``, ``make eco``) was run on this pass's final database
  as far as its repair (estimated parasitics for new nets, the final SPEF for the rest): the
  flow's setup WNS went from -131.3 ps to -10.4 ps (six endpoints left, the worst a clock
  gate enable in ``u_frame``), with 86 buffers and 54 resized cells for slew, 34 cells
  resized for setup and 28 hold buffers, and the hold WNS ended at +5.0 ps. Its detailed
  routing was stopped in the first pass to keep memory for the sign-off run, so the ECO's
  database has not been routed or signed off yet.
* Clock slew and port skew: ``u_fill.write_data1[0]`` sits 63 um from the other five sinks of
  its leaf (``clknet_leaf_31_u_fill.u_write_gate.gclk``), a cluster that the tree builder made
  for the fill's gated clock. The same happened to ``u_fill.write_data3[30]`` in the first
  pass. A step after the tree that moves such a sink to the nearest leaf of the same gated
  clock would remove it.

A second ``signoff run --record -j 11`` in the same clone wrote ``runs/signoff.csv`` (15
figures) with the same verdict and figures as above.
