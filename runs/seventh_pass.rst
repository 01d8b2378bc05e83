Seventh full pass: first release run of 1.2
============================================

A fresh clone of main beside the checkout (``/work/wrp-rel12``) at 38e6a43, with an empty
build folder (``/var/cache/wrp-rel12-build``, linked as ``build``), ran ``make signoff`` once,
from 19:59 to about 22:30 (stage stamps: synthesis 20:01, floorplan 20:04, placement 20:15,
clock tree 20:21, route 21:20, final 21:24, ECO 22:09). It was meant as release 1.2's release
run. Its verdict is **SIGNOFF FAIL**, so 1.2 is not released.

What changed since the sixth pass
---------------------------------

Only the timing ECO (38e6a43). A clock step (``flow/tcl/eco_clock.tcl``) ran ahead of the
data-path swaps:

* a register clock pin over 65 ps of slew at the slow corner moved to the nearest leaf net of
  its tree, and the two nets were routed again with ``global_route -start_incremental`` /
  ``-end_incremental`` and ``detailed_route`` on the whole routed design, then extracted again;
* while a port register arrived more than 40 ps after its clock's mean at the slow corner, the
  buffers on its clock path went to SLVT one at a time.

Every stage before the ECO reproduced the sixth pass: the clock tree stage read the same port
register spread (-35.9 to +61.6 ps off the mean at SS) and the detailed route the same markers
after each pass (27,008, 3,697, 2,610, 69, 9, 6, 6, 0; 48.2 min, 28.8 GB peak).

The ECO's log:

.. code-block:: text

   [INFO FLW-0986] u_sched.iss_yr\[2\]$_SDFFE_PP0P_/CLK: 94.1 ps of clock slew at the slow corner on clknet_4_7__leaf_core_clk_regs; to clknet_leaf_37_core_clk_regs, whose nearest register is 16.1 um away
   [INFO FLW-0987] 1 clock pins moved, 2 nets routed again
   [INFO FLW-0988] u_sched.iss_yr\[2\]$_SDFFE_PP0P_/CLK: 31.4 ps of clock slew at the slow corner after routing
   [INFO FLW-0991] port registers: latest +53.7 ps off the mean at the slow corner before, +34.4 after (u_frame.sb_frame_done$_SDFF_PN0_/CLK), earliest -38.6 (u_fill.bank_wen\[0\]$_SDFF_PN0_/CLK); 10 clock buffers to SLVT
   [INFO FLW-0967] after the ECO: 7 cells to SLVT, worst setup +13.6 ps, worst hold +5.9 ps

The ECO's detailed route took 28.7 min (31.8 GB peak) and read 832, 776, 776, 11, 4, 4 and 0
markers after its passes.

Sign-off
--------

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 412 s
   PASS  goals, record, slack, equiv, gatesim (24 of 24), bench, coverage, crossings, power, ir, grid
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 156.756 45.783 um, ...
   FAIL  drc          2 of 7 items passed
           fail rule/V1.M2.EN.2: 14327 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/M3.S.6: 1311, rule/M2.S.6: 217, rule/V1.S.3: 8, gds/wires: 8
   FAIL  routing      5 of 18 items passed
           fail rules/Min_Area/M2: 19838 ..., Min_Area/M3: 1527, Min_Area/M4: 1440, Min_Area/M5: 770,
                Corner_Spacing/M3: 5914, Corner_Spacing/M4: 1121, Corner_Spacing/M2: 783, and 6 more rules
   SIGNOFF FAIL wrp (not signed off): 26 passed; failed: routing, drc, lvs

The two clock items of the sixth pass are met: core_clk's port skew is 38.6, 30.7 and 26.8 ps
at SS, TT and FF (limit 50; the earliest register, ``u_fill.bank_wen[0]``, now sets it at SS
and TT), and the worst register clock pin reads 44.9 ps at TT (``u_stepper.step0_u[1]``,
limit 60). Setup +13.6 ps, hold +5.9 ps, power 59.247 mW, standard cells 22.426 mW. The
stepper loop (``make loop-corners``, one corner a session on sign-off's parasitics) reads
+89.8, +340.9 and +481.9 ps of setup and +52.9, +37.8 and +28.4 ps of hold at SS, TT and FF,
and the views' consistency read found no model more than 1 ps optimistic.

The routing was broken inside the ECO's session, by the extraction that followed its route.
The database it wrote held 589 of the 129,690 patch shapes that the route stage had added
(``RECT`` entries of the nets in ``6_final.def``: 129,690 in the final stage's, 589 in the
ECO's). The patches are the minimum-area and via-enclosure fills, hence the M2 minimum-area
and V1 enclosure markers all over the die. ``extract_parasitics`` rewrites every net's wire
without them: the final stage's database alone, read, extracted and written as DEF
(``read_db``, ``define_process_corner``, ``extract_parasitics``, ``write_def``), also comes
out with 589. The final report extracts only after it has written its database and DEF,
which is why the route stage's patches had always survived; the ECO extracted before it wrote
its own. The 8 missing GDS shapes are M2 path ends 3 nm long with no extension in the
rewritten wires (``VIA23 ( 152760 * ) ( 152757 * 0 )``), which the GDS merge's DEF reader
joined into their neighbours ("Joining path (or parts of it) because of short-edged begin or
end segments", 8 times in ``6_1_merge.log``).

Detailed routing on the whole design does not lose them by itself: the metal ECO trial
of release 1.2.1 (branch ``release-1.2.1``, ``runs/metal_eco_trial.rst`` there), which routes
the same way but does not extract, wrote a DEF with 129,702 patch shapes and its GDS merge
joined no path.

What follows
------------

The ECO routes nothing again (e5fd276), and never extracts before it writes its database. Its
clock step keeps the flavour swaps, which the run above showed to bring the port registers
within 40 ps of the mean in the flow's reading (38.6 ps at SS in sign-off's), and only reports
the worst register clock pin. The cause of the loss was found after e5fd276 (see above); a
routed pin move without the in-session extraction was not tried again. The clock-pin
slew is handled where it arises, at the clock tree stage: a register whose clock net also
feeds clock buffers or gates (an inner net of the tree, which the macro gates can stretch)
moves to the nearest leaf net of its own tree. ``make cts`` with that rule in the sixth pass's
clone moved three registers:

.. code-block:: text

   [INFO FLW-0936] u_fill.bank_wen\[5\]$_SDFF_PN0_/CLK: from the inner clock net clknet_4_12__leaf_core_clk_regs to clknet_leaf_90_core_clk_regs, 9.9 um from its nearest register
   [INFO FLW-0936] u_sched.iss_yr\[2\]$_SDFFE_PP0P_/CLK: from the inner clock net clknet_4_7__leaf_core_clk_regs to clknet_leaf_39_core_clk_regs, 14.2 um from its nearest register
   [INFO FLW-0936] u_sched.queue1_tile\[232\]$_DFF_P_/CLK: from the inner clock net clknet_2_2_0_u_sched.queue1_gclk to clknet_leaf_7_u_sched.queue1_gclk, 1.2 um from its nearest register
   [INFO FLW-0937] 3 registers on inner clock nets, 3 moved to a leaf of their tree
   [INFO FLW-0954] core_clk port registers at the slow corner after the stage: -32.3 to +61.6 ps off the mean (728 registers)

The port balancing after it gave ``u_sched.iss_yr[2]`` (+27.2 ps late on its new leaf) a buffer
of its own. On that stage's placement estimate at TT, ``u_sched.iss_yr[2]`` reads 10.2 ps of
clock slew and the worst register clock pin 34.1 ps (``u_stepper.step0_v[1]``, which read 44.9
ps routed). Routing, the final stage and the ECO were not yet run on it when this was written.

The ECO's log above was not enough to see the loss: the router's own count read 0 markers,
and the flow's checks before sign-off (targets, scan shift, pictures) do not read wire
shapes.

Trial of e5fd276 from the clock tree stage
------------------------------------------

In the sixth pass's clone (``/work/wrp-r12``, its own build folder), with e5fd276's
``cts_post.tcl``, ``eco.tcl``, ``eco_clock.tcl`` and ``flow/flow.mk`` copied in (and the
comment-only change of a6d22b8 to ``eco_clock.tcl``), ``make cts`` and then ``make eco`` ran the
clock tree, route, final and ECO stages again on the sixth pass's placement. This is a trial,
not a release run: the stages before the clock tree come from the sixth pass's clone.

.. code-block:: text

   detailed route markers after each pass: 27,013, 3,793, 2,548, 47, 1, 1, 0 (42.3 min, 28.4 GB peak)
   [INFO FLW-0987] worst register clock pin slew at the slow corner: 45.7 ps (u_ahb.gen_eye\[0\].gen_base\[2\].low_reg\[14\]$_DFF_P_/CLK)
   [INFO FLW-0991] port registers: latest +51.8 ps off the mean at the slow corner before, +39.3 after (u_stepper.next_fx\[8\]$_SDFF_PP0_/CLK), earliest -41.0 (u_fill.bank_wen\[0\]$_SDFF_PN0_/CLK); 8 clock buffers to SLVT
   [INFO FLW-0978] hold: 7 scan hops under +10.0 ps, launch flops to RVT, worst hold now +9.8 ps
   [INFO FLW-0967] after the ECO: 0 cells to SLVT, worst setup +21.0 ps, worst hold +9.8 ps

The ECO's ``6_final.def`` holds 129,652 patch shapes and the GDS merge joined no path.
``signoff run --only timing,routing,drc,lvs`` on its database:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/core_clk: 0.040966 ns (at most 0.05), u_fill.bank_wen[0] (early)
           port_skew/func/TT/core_clk: 0.032919 ns; FF: 0.028753 ns
           slew/func/TT: 35.924 ps (at most 60), u_ahb.gen_eye[0].gen_base[2].low_reg[14]
   PASS  slack, corners, electrical, parasitics, constrained, exceptions, sdc
   figures: setup_slack_ns=0.02166 hold_slack_ns=0.009836
   SIGNOFF PARTIAL wrp (not signed off): 11 passed

Setup is +21.7 ps and hold +9.8 ps (release 1.1: +12.3 and +9.9). The other checks (bench,
gate level, equiv, power, goals, record, IR and the rest), the project's own checks, the
pictures and the views were not run on this trial. Release 1.2 is one ``make signoff`` from a
fresh clone at the commit that carries this, then ``signoff run --release``.
