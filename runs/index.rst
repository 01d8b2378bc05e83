Runs
====

Each row is one run of the flow on the full design (level ``wrp``, four lanes, nine macros).
Timing is at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV and the
specification's uncertainty, from the flow's own reports (placement: estimated parasitics,
ideal clocks). Hold is the fast-corner figure where one was taken.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement
     - 87328cc RTL, flow then uncommitted
     - placement
     - -14.9
     - -40
     - not taken
     - not taken
     - not run
     - 8,910 synthesized
     - :doc:`place_first`
   * - placement with the hclk region
     - 87328cc RTL, flow then uncommitted
     - placement
     - -80.1
     - -2,508
     - not taken
     - not taken
     - not run
     - 9,033 synthesized
     - :doc:`place_first`
   * - placement, pins and region reworked
     - 87328cc RTL, flow then uncommitted
     - placement
     - +17.7
     - 0
     - +15.3 (loop, FF)
     - not taken
     - not run
     - 9,033 synthesized
     - :doc:`place_first`
   * - CI flow run from a clean clone
     - 01984d9
     - placement
     - -13.9
     - -23.1
     - +15.3 (loop, FF)
     - 0 in a global route trial on the placed database
     - not run
     - 8,884 synthesized
     - :doc:`place_first`
   * - clock tree and global route trial
     - placement above
     - clock tree; global route stopped
     - -88.6 after tree repair
     - not recorded
     - -134.9 (macro inputs)
     - global route not converged after 88 extra iterations
     - not run
     - 9,033 synthesized
     - :doc:`cts_trial`
   * - clock tree, leaf chosen by buffer position
     - 01984d9 placement
     - clock tree; global route stopped
     - -45.1 after tree repair
     - not recorded
     - +8.4 after 7,147 hold buffers
     - global route not converged after 73 extra iterations
     - not run
     - 8,884 synthesized
     - :doc:`cts_trial`
   * - clock tree, own macro clock buffers, chains by arrival bin
     - 01984d9 placement, flow of 410d93d's parent
     - clock tree; global route stopped
     - -44.6 after tree repair (core reset crossing)
     - -44.6
     - +9.3 after 4,613 hold buffers
     - global route stopped at 15 extra iterations
     - not run
     - 8,884 synthesized
     - :doc:`cts_trial`
   * - clock tree, chains leaf by leaf, upper layers reduced by 15%
     - 01984d9 placement, flow of 88a2691
     - global route
     - +0.15 after global-route repair
     - 0
     - +5.8 after 2,426 hold buffers
     - 0 after 10 extra iterations, 29.0% usage
     - not run
     - 8,884 synthesized
     - :doc:`cts_trial`
   * - first full pass to GDS and full sign-off run
     - RTL of 01984d9, flow of this commit
     - GDS; signoff run in both modes
     - -35.8 (signoff, SS, func)
     - 46 endpoints miss
     - -1.3 (signoff, FF)
     - 0 after 9 extra iterations; 363 detailed-route markers after five passes
     - 139 deck markers in 8 rules
     - 10,181 placed
     - :doc:`first_pass`
   * - second full pass: pins spread, denser grid, repair margins; one ``make signoff`` from a clean clone
     - RTL of 01984d9, flow of 5315059
     - GDS; signoff run in both modes
     - -131.3 (signoff, SS, func)
     - 60 endpoints miss
     - +5.9 (signoff, FF)
     - 0 after 12 extra iterations; 1,410 detailed-route markers after six passes
     - 384 deck markers in 16 rules
     - 10,303 placed
     - :doc:`second_pass`
   * - south-west corner trials: hclk region moved east (A) or removed (B)
     - RTL of 1eb49fe, flow then uncommitted
     - A placement; B global route
     - A +7.05, B +2.92 (placement); B +28.8 after global-route repair
     - 0
     - B +13.0 after the tree
     - B 0 after 6 extra iterations, 27.6% usage
     - not run
     - 8,954 synthesized
     - :doc:`corner_placement`
   * - third full pass: eye select copies, no hclk region, far clock sinks, five-row stacks
     - RTL of 1eb49fe, flow of 1564897, sign-off of 326ba7c
     - GDS; signoff run in both modes; ECO stopped (DRT-1231)
     - +14.2 (signoff, SS, func)
     - 0
     - +10.3 (signoff, FF)
     - 0 after 4 extra iterations; 0 detailed-route markers after seven passes
     - passes
     - 10,226 (signoff)
     - :doc:`third_pass`
   * - fourth full pass: port registers near the mean clock arrival, ECO by Vt swap
     - b6e76f1, from an empty build folder
     - GDS; ECO; signoff run in both modes: SIGNOFF PASS
     - +21.4 (signoff, SS, func)
     - 0
     - +3.0 (signoff, FF)
     - 0 after 3 extra iterations; 0 detailed-route markers after seven passes
     - passes
     - 10,256 (signoff)
     - :doc:`fourth_pass`
   * - fifth full pass: macro clock gates, ECO with power recovery
     - 8f10b24 to the final stage, ECO and sign-off at 0325173, from an empty build folder
     - GDS; ECO; signoff run in both modes: SIGNOFF PASS (record renewed)
     - +12.3 (signoff, SS, func)
     - 0
     - +9.9 (signoff, FF)
     - 0 after 3 extra iterations; 0 detailed-route markers after eight passes
     - passes
     - 10,258 (signoff)
     - :doc:`fifth_pass`
   * - sixth full pass: spare cells, loop kept out of power recovery, ECO hold step
     - e37d07d to the final stage, ECO and sign-off at 6f5a7e6, from an empty build folder
     - GDS; ECO; signoff run in both modes: SIGNOFF FAIL (clocks: port skew, one clock-pin slew)
     - +13.2 (signoff, SS, func)
     - 0
     - +5.9 (signoff, FF)
     - 0 after extra iterations; 0 detailed-route markers after eight passes
     - passes
     - 10,452 (signoff)
     - :doc:`sixth_pass`
   * - seventh full pass: first release run of 1.2, ECO clock step with a routed pin move
     - 38e6a43, one make signoff from an empty build folder
     - GDS; ECO; signoff run in both modes: SIGNOFF FAIL (routing, drc, lvs: the ECO's in-session extraction dropped the patch shapes)
     - +13.6 (signoff, SS, func)
     - 0
     - +5.9 (signoff, FF)
     - 0 after extra iterations; 0 markers after the route stage and after the ECO's route (the router's own count)
     - fails (sign-off: 19,838 M2 minimum-area markers among others)
     - 10,452 (signoff)
     - :doc:`seventh_pass`
   * - eighth full pass: release run of 1.2, registers off inner clock nets, ECO routes nothing
     - 32e5918, one make signoff from a fresh clone and an empty build folder
     - GDS; ECO; signoff run in both modes: SIGNOFF PASS, then ``--release``: SIGNOFF PASS, release true
     - +21.7 (signoff, SS, func)
     - 0
     - +9.8 (signoff, FF)
     - 0 after extra iterations; 0 detailed-route markers after seven passes
     - passes
     - 10,433 (signoff)
     - :doc:`eighth_pass`
   * - release run of 1.2.1: metal-only ECO (STREAM_STALL from 14 spares) on release 1.2's database
     - 2317952 (make signoff), record and release run at ebd6f66
     - metal ECO; signoff run in both modes; ``--release``: SIGNOFF PASS, release true (frozen against release 1.2 passes)
     - +21.9 (signoff, SS, func)
     - 0
     - +9.8 (signoff, FF)
     - incremental; 0 detailed-route markers after five passes
     - passes
     - 10,433 (signoff)
     - :doc:`metal_eco_release`
   * - ninth full pass: release run of 1.3, the copy handshake mended, a new layout
     - f0f256a (make signoff, empty build folder), record and release run at 8650cc3
     - GDS; ECO; signoff run in both modes: SIGNOFF FAIL on record alone (new synthesis), then ``--record`` and ``--release``: SIGNOFF PASS, release true
     - +15.6 (signoff, SS, func)
     - 0
     - +10.9 (signoff, FF)
     - 0 after extra iterations; 0 detailed-route markers after seven passes
     - passes
     - 10,546 (signoff)
     - :doc:`ninth_pass`
   * - tenth full pass: main after release 1.3 (bench, cases and checks only), the same layout
     - 12010be (make signoff, empty build folder)
     - GDS; ECO; signoff run: SIGNOFF PASS, 29 passed (not a release run)
     - +15.6 (signoff, SS, func)
     - 0
     - +10.9 (signoff, FF)
     - 0 after extra iterations; 0 detailed-route markers after seven passes
     - passes
     - 10,546 (signoff)
     - :doc:`tenth_pass`

Four records cover work on a signed database that ran no stage of the flow:
:doc:`timing_models` (the late and early Liberty models of release 1.0.1),
:doc:`layout_pictures` (the pictures without fill), :doc:`hold_buffers` (release 1.0's hold
buffers by cause) and :doc:`power_by_unit` (power by unit and class). :doc:`read_enable`
counts the bank reads that the window needs on the bench's runs. :doc:`metal_eco_trial` is release 1.2.1's metal
ECO tried on the sixth pass's database, before release 1.2 was signed.
