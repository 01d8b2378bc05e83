Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the
requirements and the plan alone. A second reading of the plan and the requirements found five
more cases (DR-12 to DR-16). Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Runs named here are listed in the
verification plan.

The last column also gives each test's result. Unless a row says otherwise, the result is from
the sign-off run of the second full pass (run record "Second full pass", frozen RTL of 01984d9).
That run passed all twelve bench runs on the RTL, and the same twelve runs at gate level on the
synthesized and on the final netlist (before the timing ECO), each from three random start
states and from all ones (24 of 24). The four-state reset check (Icarus) passed in the same
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Footprints over columns 927 to 966 put box columns 9 to 16 in one beat, so bank 0 is
       written twice in a cycle, and rounding the origin down makes the box 41 wide.
     - high
     - The box origin is the footprints' least column of either parity. An odd origin carries
       one pixel from beat to beat.
     - bench runs ``frame`` with case ``origins`` (every origin mod 8, 40-wide boxes) and
       ``backpressure``, both passed
   * - DR-02
     - With an x difference of -1.2, re-anchoring on the first lane that missed takes three
       cycles where the anchor rule takes two.
     - low
     - One anchor rule in every cycle, on the last unserved lane when the x direction is
       negative.
     - bench run ``frame`` with case ``negx`` (cycles per group against the model), passed
   * - DR-03
     - Lens shear grows with r^2, so a 10% second-cycle rate measured in the fovea
       overstates throughput.
     - medium
     - The reference lens is fixed, and the model reports the second cycles and the expected
       figure before the RTL. Lane skew only if that figure is under 0.85.
     - The model estimates 35,013 cycles (0.936) for the reference frame. The bench
       measured 35,050 cycles (0.9349 pixels per lane per cycle). Both are above 0.85, so no
       lane skew was built.
   * - DR-04
     - An AHB access in the first cycles after release meets a reset synchronizer that still
       holds the slave in reset.
     - high
     - Both resets are released synchronously by the SoC and used directly.
     - bench run ``first_cycle``, passed
   * - DR-05
     - After a core reset, bursts still in the NoC would hand their beats to the next frame.
     - high
     - ``core_rst_n`` is also the NoC port's ARESETn and the stream partner's reset.
     - bench run ``resets`` (core reset in mid-fetch, then a frame), passed
   * - DR-06
     - An AHB reset during a pending commit resets the shadow while the core may copy it.
     - high
     - The configuration and snapshot have no reset. The copy is granted through a four-phase
       handshake, so a commit takes effect whole or is cancelled.
     - bench runs ``commit_core`` and ``commit_ahb`` (resets in every cycle of the
       handshake), both passed
   * - DR-07
     - Stalling writes until a frame start, or a mesh access during a core reset, holds the
       bus without bound.
     - medium
     - Only a commit during a copy waits, at most 12 cycles. Accesses that need the core get
       ERROR while it is in reset.
     - the bench's check of the longest AHB wait in every run (at most 7 ``hclk`` cycles
       seen, in the verification plan's results) and bench run ``resets``, all passed
   * - DR-08
     - FIFO pointers behind a gate that is closed during reset keep random values.
     - medium
     - No register with a reset sits behind a clock gate, so pointers and control state see
       every reset cycle.
     - bench run ``resets``, the four-state Icarus run, and the gate-level runs from three
       random starts and from all ones on both netlists, all passed
   * - DR-09
     - A 32-bit write to the 128-bit mesh word without a write mask clears the other 96 bits.
     - high
     - A 128-bit staging register, written by parts with part 3 last, goes to the RAM with part 3.
     - bench run ``registers`` (mesh loaded by parts, read back, used by a frame), passed
   * - DR-10
     - With the origin at 2 or 6 mod 8 the first beat of a row writes words left of the box,
       over the previous row pair's last words.
     - medium
     - Only word columns 0 to (bw - 1)/2 are written.
     - bench run ``frame`` with case ``origins``, passed
   * - DR-11
     - M8 only parallels the rails, so six of eight bank channels had no strap.
     - medium
     - M5 and M6 straps over the whole core with an M5 strap in every bank channel.
     - The floorplan check found both grids connected on the CI placement of 01984d9 and on
       the second pass's final database. In the second pass ``grid`` passed and the static
       drop was 0.87% on VDD and 0.90% on VSS (limit 2%). That drop is an estimate, because
       the macros draw their stated power. The first pass had 3.74% on VDD, before the
       denser grid.
   * - DR-12
     - With the gaze moved two tiles right, fovea boxes need 42 to 60 columns, and box column
       40 aliases the next row pair.
     - high
     - Each tile takes the finest plane from its region's downwards whose whole box fits
       40 x 24. A box that fits nowhere is cut and flagged.
     - bench run ``frame`` with case ``gaze``, passed
   * - DR-13
     - After a commit the other shadow bank holds stale or never-written values, so a driver
       that rewrites only the region tables sends garbage.
     - high
     - One working set that keeps its values, and a pending snapshot copied from it whole at
       each commit.
     - bench run ``registers`` (a commit after rewriting only ``FRAME`` and ``AXI``), passed
   * - DR-14
     - A replacing commit can change the bank that the core is capturing, since the AHB side
       learns of the copy only after its synchronizer.
     - high
     - The AHB side grants the copy and holds the snapshot until the core releases it. A commit
       during the grant waits.
     - bench runs ``commit_ahb`` and ``commit_core``, both passed
   * - DR-15
     - At v = 399.5 the footprint needs row 400, outside the clipped box, and a tile wholly
       beyond the plane gets an empty box and hangs the frame.
     - high
     - Footprints are clamped to the box (edge replication), and a box holds at least one
       pixel.
     - bench run ``frame`` with case ``gaze``, passed
   * - DR-16
     - Reset opens every gate in the AHB domain, so unreset storage loads bus data, and the
       asynchronous reset edge can clip a gated clock.
     - high
     - Gates stand only in front of unreset storage and never open for reset, so no gate
       enable depends on a reset edge.
     - bench run ``resets`` and the four-state Icarus run, both passed
