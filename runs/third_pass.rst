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
