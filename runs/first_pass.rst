First full pass
===============

The RTL of 01984d9 was taken from synthesis through every stage to GDS with the flow of
this commit's parents, in ``build/flow`` (``make final``), and then through ``make signoff``'s
own checks and a full ``signoff run``. Synthesis gave the same netlist as the CI run of
01984d9: 70,734 cells, 8,884.2 um2, 9,313 flops, 16.8% SLVT.

Clock tree
----------

The tree and its repair (``flow/tcl/cts_post.tcl``, ``flow/tcl/scan_reorder.tcl``) ended at a
setup WNS of +0.11 ps and a hold WNS of +8.11 ps at the slow and fast corners, after 2,571 hold
buffers. Chains were walked leaf by leaf afterwards, and the scan shift check passed on that
database (all 16 chains, 9,313 flops, 885 to 899 bits compared on each):

.. code-block:: text

   [INFO FLW-0963] chain 14: 570 flops on 71 leaves, mean arrivals 135..166 ps
   [INFO FLW-0964] 8434 scan inputs reconnected
   worst slack max -191.47
   worst slack min -91.57
   [INFO RSZ-0032] Inserted 2571 hold buffers.
   worst slack max 0.11
   worst slack min 8.11

The first attempt of this pass broke the logic: where placement repair had put a buffer with
functional loads between a chain's last flop and the port buffer, the reorder moved that
buffer to the new last flop. ``signoff run --only equiv`` on the global-routed database
found 9 registers changed (``gen_lane[0].u_lane.out_pixel[3]`` and others), and the netlist
bench failed in 12 of 12 runs. The reorder now joins a chain's end only where the path
serves scan_out alone (c68c375), and on the repeated pass gatesim (24 of 24), equiv, rtl,
structure and crossings passed on the global-routed database.

Global routing
--------------

With M4 to M7 reduced by 15% for global routing, it reached no overflow after 9 extra
iterations, at 30.0% usage and 697,784 um, and the flow's repair after it ended at a setup
WNS of -3.1 ps (one endpoint, ``u_stepper.coord_v[68]``) and a hold WNS of +6.6 ps.

Detailed routing
----------------

On 8 threads, detailed routing went from 29,532 markers after the first pass to 5,049,
3,991, 541, 390, 363, 258, 253 and 203 after the ninth, about 95 minutes in all. Every
marker of the fifth pass's report but two lay in a 10 x 20 um patch at x 20 to 30 um,
y 0 to 20 um, where the scan, core clock and first AHB pins sit on the south edge at the
west end of the hclk region; the same place held most of the global route's overflow before
its extra iterations. The run was stopped, and the stage now ends after five passes on 14
threads, which leaves the markers in that patch for sign-off to count. The cure belongs to
the floorplan: spread the south-west pins and loosen the hclk region's west edge.

Final database and sign-off
---------------------------

Fill, the final report and the GDS followed (ORFS do-finish and do-gds). The project's own
checks on 6_final.odb all passed: the targets check (55.03% starting utilization, die
187.11 x 125.28 um, 1.494; SLVT 11.4% of 75,323 cells; pins, macros, layers, grid and 16
chains), the scan shift simulation (16 chains, 9,313 flops, every bit matched) and its
self-test (both broken copies fail). The stepper loop (``make loop-final``, extracted):
setup +28.1 ps at SS and +470.6 ps at FF, hold +36.5 and +10.8 ps.

The full ``signoff run signoff/wrp.toml -j 11`` took about 15 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   FAIL  antenna      0 of 1 items passed, 15 s
   FAIL  placement    4 of 5 items passed, 32 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 42 s
   FAIL  grid         7 of 8 items passed, 44 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  crossings    9 of 9 items passed, 107 s
   FAIL  macros       11 of 12 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 134 s
   FAIL  parasitics   3 of 4 items passed, 179 s
   OPEN  electrical   7 of 13 items passed, 180 s
   OPEN  slack        33 of 36 items passed, 182 s
   FAIL  corners      11 of 12 items passed, 186 s
   OPEN  lvs          6 of 7 items passed, 293 s
   FAIL  power        4 of 5 items passed, 458 s
   PASS  constrained  19 of 19 items passed, 500 s
   OPEN  clocks       12 of 16 items passed, 500 s
   PASS  exceptions   3 of 3 items passed, 501 s
   PASS  sdc          21 of 21 items passed, 501 s
   PASS  gatesim      24 of 24 items passed, 661 s
   OPEN  drc          3 of 11 items passed, 680 s
   OPEN  ir           0 of 2 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 752 s
   PASS  rtl          7 of 7 items passed, 857 s
   OPEN  routing      4 of 29 items passed, 878 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL wrp (not signed off): 15 passed; failed: placement, macros, grid, antenna, power, corners, parasitics; open: routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=85.983 setup_slack_ns=-0.035769 hold_slack_ns=-0.001336 wire_length_um=5.7088e+05

Every failing item is in ``signoff/pending`` with its figure. Routing, DRC, LVS and most of
the slew misses lie in the same south-west patch, so the next pass starts at the floorplan
there. IR drop (3.74% on VDD) needs a denser grid near the banks, and the setup misses
(-35.8 ps, 46 endpoints into the fill's write data) and the one hold miss (-1.3 ps) are ECO
work once routing is clean.
