South-west corner: placement trials
===================================

The second full pass (second_pass.rst) left 1,286 routing markers, 384 deck markers and 56
shorts, all but 12 of the router's markers at x 20 to 50 um, y 0 to 30 um. That corner holds
the AHB slave and its 468-bit pending snapshot, the core's ``active_cfg`` capture of it, the
fill's AXI input registers and the sideband and AHB pins. The hclk domain was held in an
inclusive region at x 23.8 to 59.4 um, y 1.1 to 24.8 um.

Cause
-----

We dumped every cell of the second pass's databases by 4 um bin (cell area over bin area,
taps and fill left out). Global placement already packed the region's west column to 84%, since
the placer treats the region as a fence and the snapshot registers inside it pull west and north
towards ``active_cfg`` outside. After the tree and hold repair the bins on both sides of the west
and north edges read 86 to 97%, with no room left for the buffers that joined no group. The
picture ``corner_second_grt_density.png`` shows the L of full bins along the two edges, and
``corner_second_grt_rudy.png`` the same L in the estimated congestion.

Trials
------

Two placements ran from the same floorplan, with the RTL of 1eb49fe (eight eye select copies),
6 threads, in work folders outside the checkout:

* A: the hclk region moved east of the south bank row (x 119.5 to 186.0 um, y 1.1 to 13.8 um)
  with the AHB pins below it.
* B: no region. The snapshot's two sides and the AHB slave are placed by the placer alone.

.. list-table::
   :header-rows: 1

   * - Figure (4 um bins)
     - second pass
     - trial A
     - trial B
   * - corner x 0 to 60, y 0 to 40 um after placement: highest bin
     - 84%
     - 67%
     - 73%
   * - whole die after placement: highest bin
     - 84%
     - 79%
     - 76%
   * - worst setup slack after detailed placement (flow estimate)
     - -13.9 ps
     - +7.05 ps
     - +2.92 ps
   * - corner after global route: highest bin, bins over 75%
     - 95%, 24
     - not run
     - 82%, 11
   * - global route overflow, extra iterations to clear it
     - 0, 12
     - not run
     - 0, 6
   * - global route wire length
     - 697,991 um
     - not run
     - 651,331 um

Both trials cleared the pile. B keeps the AHB slave by its pins and puts the snapshot's two sides
beside each other (pending snapshot x 13 to 44 um, ``active_cfg`` x 12 to 46 um, y 6 to 32 um for
80% of each), so B was taken into the flow (1564897). A would send 468 configuration wires across
the south banks. In B's global route the corner's bins read 52 to 82%
(``corner_trial_grt_density.png``), and the estimated congestion has no band
(``corner_trial_grt_rudy.png``).

We judge at 80% in 4 um bins after global route, with no overflow. In the second pass the
markers lay where the corner's bins read 86 to 97%, while bins of 84 to 88% elsewhere on the die
(x 152 um, y 104 to 112 um) routed clean at the same 27% overall usage (M2 51%, M3 48%). B's
corner has one bin over that bound (82% at x 36 um, y 24 um).

Left open
---------

* B's hot bins moved into the mouths of the south bank channels (x 72 and x 104 um, y 12 to
  20 um: 90 to 98%), where a third to a half of the cell area is hold buffers on the banks'
  inputs. Trial B had 3,916 hold buffers after the tree against 3,111 in the second pass. The
  third pass (third_pass.rst) shows whether the router clears those channels.
* The trials ran at 6 and 8 threads and ``make`` runs at 8, so the full pass's placement is not
  the trial's placement bit for bit.

Deck rules of the second pass
-----------------------------

Of the 16 rules that failed, 15 fall only in the corner's patch (M4.S.2 50, M4.AUX.3 38, M5.S.2
22, M4.S.1 18, V4.S.1-2-3 17, V6.S.1-2-3 9, M6.S.1 to M6.S.4, M7.S.1, M7.S.2, V3.S.1, V3.S.2,
M5.AUX.3, M6.AUX.3, M3.W.1), markers of the unrouted nets there. M6.W.2 (199, 154 of them
outside the corner) comes from the grid: each M5 to M8 stack under a 1.6 um M8 strap left an
M6 pad 0.054 x 1.536 um, and M6.W.2 allows 0.64 um in y. The GDS shows the pad in the cells
``VIA_VIA56_14_1_114_114`` and ``VIA_via6_7_120_1600_14_1_114_114``. The stacks now keep five
rows of cuts (d953aef), and a grid built with that setting on the second pass's floorplan has
pads of 0.488 to 0.51 um (972 stacks).
