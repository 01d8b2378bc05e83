# Passionflower-WRP

Passionflower-WRP is the foveated passthrough warp resampler of a mixed-reality headset SoC,
built as one flat ASAP7 hard macro (level and top module `wrp`) for 1.0 GHz. It reads the ISP's
full, half and quarter resolution camera planes over a 256-bit AXI4 read master, warps them
through a lens-distortion mesh into fovea, mid ring and periphery regions that follow the gaze,
and writes RGB 10:10:10 pixels to the compositor over a 128-bit AXI4-Stream. Configuration and
the per-frame region tables arrive over AHB-Lite. Four bilinear lanes fed by a coordinate
stepper (the block's single-cycle loop) read eight double-buffered tile-buffer banks, and one
more SRAM holds the mesh.

![final layout, cells coloured by unit](runs/wrp_units.png)

The picture shows the signed database without fill, its cells coloured by unit
(runs/layout_pictures.rst; the clock trees are in runs/wrp_clock.png).

## Status

The design is **signed off** and released as 1.3 (8650cc3, below): a new layout of release
1.2.1's RTL with the copy handshake mended, so that a `COMMIT` in the first two `hclk` cycles
after an AHB reset is no longer lost. `signoff run --release` read SIGNOFF PASS with release
true (runs/ninth_pass.rst). Its figures: setup +15.6 ps, hold +10.9 ps at FF, power 59.62 mW
and standard cells 22.79 mW on the reference workload (estimates on the macros' placeholder
views), stepper loop +98.4 ps of setup at SS. The target table below gives them all.
`signoff/pending` holds nothing.

Main after release 1.3 changes only the bench, the test cases, the project's checks and the
documents; the RTL, the constraints and the flow are release 1.3's. A case (`bottom`) reaches
the last row of every plane and the last column of the quarter plane, and a sweep in the
`commit_ahb` run races a commit against the copy of a pending one. `make listed-mutants`
applies nine one-line mutants of the plane clamps and of a commit's wait during a copy, and the
bench catches all nine; five of them only these two tests catch (doc/verification.rst, Listed
mutants). `COPY_BUSY` taken as `copy_req` alone still passes every run: it ends the wait one
`hclk` cycle early with no other effect (doc/verification.rst, Known misses). `make signoff`
on 12010be, from an empty build folder, read SIGNOFF PASS (29 passed, not a release run) with
release 1.3's figures and layout, `make listed-mutants` 9 of 9 caught, bench 16 of 16 items,
lines 100%, branches 98.7%, mutants 30 of 30 and 19 of 20 (the known `walk_tx` survivor)
(runs/tenth_pass.rst).

Release 1.2.1 (ebd6f66) was release 1.2's layout with a metal-only ECO. Its scripts stay in the
tree but out of the build and CI, and run at ebd6f66 (Release 1.2.1, below).

## Releases

| release | commit | database | verdict |
|---|---|---|---|
| 1.0 | 5939565 | fourth full pass (runs/fourth_pass.rst) | `signoff run --release`: SIGNOFF PASS, 29 checks, release true |
| 1.0.1 | d0327ff | the same | `signoff run --release`: SIGNOFF PASS, 29 checks, release true |
| 1.1 | 5105d5a | fifth full pass (runs/fifth_pass.rst) | `signoff run --release`: SIGNOFF PASS, 29 checks (goals and record among them), release true |
| 1.2 | not released | sixth full pass (runs/sixth_pass.rst) | `signoff run`: SIGNOFF FAIL, `clocks` (port skew 53.6 ps of 50 at SS, one clock pin at 80.0 ps of 60 at TT) |
| 1.2 | not released | seventh full pass at 38e6a43 (runs/seventh_pass.rst) | `signoff run`: SIGNOFF FAIL, `routing`, `drc`, `lvs` (the ECO's in-session extraction dropped the patch shapes); `clocks` passed |
| 1.2 | 32e5918 | eighth full pass (runs/eighth_pass.rst) | `signoff run --release`: SIGNOFF PASS, 29 checks (goals and record among them), release true |
| 1.2.1 | ebd6f66 | release 1.2's database with the metal ECO (runs/metal_eco_release.rst) | `signoff run --release`: SIGNOFF PASS, 30 checks (frozen against 1.2, goals and record among them), release true |
| 1.3 | 8650cc3 | ninth full pass (runs/ninth_pass.rst) | `signoff run --release`: SIGNOFF PASS, 29 checks (goals and record among them), release true |

## Targets

The figures of release 1.3 (runs/ninth_pass.rst) against the requirements:

| target | specification | measured | from |
|---|---|---|---|
| reference frame throughput | at least 0.8 pixels per lane per cycle | 0.9349 | full signoff run, ninth pass |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26/30 and 14/20 | 16 of 16; lines 100%, branches 98.7%; mutants 30 of 30, control 19 of 20 | full signoff run, ninth pass |
| commits around an AHB reset, crossings at their bounds | no commit lost | 0 of 50 lost in each of two runs; 2 of 50 on release 1.2.1's module | `make crossing-bounds crossing-bounds-selftest` |
| gate-level bench, equiv, rtl, crossings, structure | pass | pass (gate level 24 of 24, equiv 9,341 registers) | full signoff run, ninth pass |
| placed cells | about 50,000 (ceiling 100,000) | 72,361 synthesized; 78,777 cells in the signed database | targets check, ninth pass |
| outline | about 3:2, 56% starting utilization | die 187.11 x 125.28 um (1.494), 55.81% | targets check, ninth pass |
| SLVT share | at most 35% of cells | 3.2% of the signed cells | targets check, ninth pass |
| scan | 16 chains through every flop | 16 chains, 9,324 flops, shift simulation passes, fails on broken chains | `make scan-shift scan-shift-selftest`, ninth pass |
| setup, hold (extracted, 5% OCV) | met at SS and FF, both modes | setup +15.6 ps; hold +10.9 ps | full signoff run, ninth pass |
| stepper loop | one 1.0 ns cycle | setup +98.4 ps SS, +346.8 TT, +483.7 FF; hold +71.2, +49.8, +36.6 ps | `make loop-corners`, ninth pass |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 44.3 ps; 42.1 ps at SS (0 of 728 port registers over), 30.7 TT, 25.7 FF | full signoff run, ninth pass |
| routing, DRC, LVS | clean | 0 violations, 0 opens, 0 shorts; DRC passes; LVS (traced) 0 shorts, 0 opens | full signoff run, ninth pass |
| slew, capacitance | 0.32 ns, Liberty | 0 pins over (worst 0.283 ns at SS) | full signoff run, ninth pass |
| IR drop | 2% | 0.97% VDD, 0.98% VSS | full signoff run, ninth pass |
| power | at most 64 mW on the reference workload (goal) | 59.62 mW on placeholder macro views, an estimate (split below) | full signoff run, ninth pass |
| standard-cell power | at most 23.17 mW, release 1.0's (goal) | 22.79 mW | full signoff run, ninth pass |
| timing models | safe for setup and hold | 0 probed checks optimistic by more than 1 ps | `make views-read`, ninth pass database |

The sign-off's power check (workload `test=workload,case=ref`, functional mode, SS) splits the
power by class:

| class | release 1.0, fourth pass (mW) | release 1.1, fifth pass (mW) | release 1.3, ninth pass (mW) |
|---|---|---|---|
| macros | 62.15 = 47.15 from their own Liberty (45.74 internal) + 15.0 stated | 36.81 = 21.81 from their own Liberty (20.40 internal) + 15.0 stated | 36.82 = 21.82 from their own Liberty + 15.0 stated |
| clock | 4.27 | 4.21 | 4.31 |
| sequential | 6.42 | 6.48 | 6.43 |
| combinational | 12.47 | 11.77 | 12.06 |
| standard cells in all | 23.17 (leakage 0.91) | 22.46 (leakage 0.63) | 22.79 |
| block | 85.32 | 59.27 | 59.62 |

The check adds the specification's 1.5 mW a bank and 3 mW for the mesh RAM to what the kit's
placeholder Liberty gives. That Liberty charges 1.345 pJ for each edge on a macro clock pin. In
release 1.0 all 17 pins toggled every `core_clk` cycle, so each bank read 5.38 mW whatever it
did; in release 1.1 the write clocks run in 7.7 to 10.5% of the workload's cycles, the read
clocks in 85.2% and the mesh RAM's in 1.6%, and a bank reads 2.66 to 2.74 mW. The static drop
is computed with these powers plus the stated ones (about 4.2 mW a bank in 1.1, 7.0 in 1.0),
not the 1.5 mW that the specification takes for analysis, so the block's share of the 2% is an
upper bound on these views.

The block is flat, so flat timing across a hierarchy does not apply to it. The SDC sets no
clock-path slew limit, so no own clock-slew script is needed; signoff's clocks check measures
the 60 ps target. `make signoff` rebuilds every stage from a clean checkout, runs the timing
ECO (`flow/tcl/eco.tcl`: the cells of every path under +10 ps move to their SLVT flavour, and
cells with more than 60 ps (SLVT) or 100 ps (LVT) of setup slack one flavour slower; the
flavours have the same size and pins, so nothing is routed again), then the four-state check, the targets
check, the crossing bounds sweep and its self-test, the listed mutants and their self-test, the
scan shift simulation and its self-test,
the loop report, the layout pictures, the
full `signoff run` on the ECO's database, the hand-off views with their read and its self-test,
and the power split by unit.

## Release 1.3

Release 1.3 is commit 8650cc3. Its database is the ninth full pass (runs/ninth_pass.rst): one
`make signoff` in the checkout at f0f256a with an empty build folder. The record (`signoff run
--record`), the pictures and the run record were committed as 8650cc3, and `signoff run
--release` ran there on the same database.

Release 1.3 mends the copy handshake, which could lose a `COMMIT` made in the first two
`hclk` cycles after an AHB reset when the crossings ran at their SDC bounds. The core now
raises `copy_req` only while it does not see the AHB reset (specification, Configuration and
commit). The AHB side and its wait states do not change. runs/ninth_pass.rst gives the cause.

* The specification's new table (Configuration and commit, Handshake guards) works each guard
  that waits out a stale handshake level after a reset against the SDC's bounds and the
  minimum reset lengths. Each keeps 1.0 ns or more.
* `make crossing-bounds` binds a model into `wrp_config_sync` that moves every first
  synchronizer stage's input to exactly its SDC bound, and runs the bench's `reset_commit`
  sweep (a frame start in each of 25 core cycles around the end of an AHB reset, a commit at
  the first or second `hclk` edge after it). No commit of 50 is lost in either run. On
  release 1.2.1's module (`make crossing-bounds-selftest`) 2 of 50 are lost in each run, and
  the check fails as it must (doc/verification.rst, Crossings at their bounds).
* `CORE_STATUS[6]` `STREAM_STALL` is now RTL logic in the layout, with no spare cell in use.
  The floorplan and targets checks judge the starting utilization on this RTL's synthesis:
  55.81% (72,361 cells).
* Against release 1.2.1: setup +15.6 ps (+21.9), hold +10.9 ps at FF (+9.8), power 59.62 mW
  (59.23), standard cells 22.79 mW (22.40, goal at most 23.17), core_clk port skew 42.1 ps at
  SS (40.9), worst clock pin 44.3 ps at TT (35.9), the stepper loop +98.4, +346.8 and +483.7 ps
  of setup at SS, TT and FF (+53.7, +320.3, +470.9), cell area 10,546 um2 (10,433) and hold
  buffers 3,864 (3,392). Neither the power rise nor the extra hold buffers was traced.

## Release 1.2.1

Release 1.2.1 is commit ebd6f66. Its database was built by `make signoff` in a fresh clone of
the branch `release-1.2.1` at 2317952, with release 1.2's signed build in `build/release-1.2`
(a copy of release 1.2's release-run build folder, which `make` found up to date); the record
(`signoff run --record`), the pictures and the run record were committed as ebd6f66, and
`signoff run --release` ran there on the same database. The branch is merged into main.

Release 1.2.1 adds `CORE_STATUS[6]` `STREAM_STALL`: set in every `core_clk` cycle in which
`m_axis_tvalid` is high and `m_axis_tready` low, cleared when a frame is taken or the core is
reset, and read through the same synchronized status path as bits 0 to 5 (specification,
Stream; interface specification, Registers). Software can then tell a frame slowed by the
compositor from one slowed by the read master. The stream and its test vectors do not change.

It was built as a metal-only ECO on release 1.2's signed database, which `make` at ebd6f66
rebuilds from release 1.2's own files (32e5918, extracted by `git archive` into
`build/release-1.2`). Release 1.3 lays the RTL out again, so the present `make` has no metal
stage. `flow/tcl/metal_eco.tcl`, `flow/eco/stream_stall.txt` and
`tests/cases/frozen_bad/move_spare.tcl` stay in the tree, out of the build and CI, and run at
ebd6f66 (`make metal` and `make frozen-selftest` there):

* `flow/eco/stream_stall.txt` is the change list, one connection change a line, written from the
  RTL diff: 37 connections on 27 nets, 14 spare cells in 6 groups (the stall term beside the
  stream pins in the north-east, four BUFx8 repeaters about 55 um apart across the block, the
  flag's register and its set and clear logic beside frame control in the south-west, a
  two-flop synchronizer to `hclk` and the read-mux term), and one existing gate's input
  (`_106295_`, the AOI21 onto `ahb_hrdata[6]`) moved to the new read-mux term. The new wires
  are 495 um long. `make metal` (`flow/tcl/metal_eco.tcl`) applies it, routes the
  touched nets again incrementally, and writes the new SPEF, netlist and GDS; it stops if a cell
  was added, removed, moved, resized or swapped.
* `signoff/wrp.toml` at ebd6f66 froze the base: `[frozen]` started at release 1.2's
  `eco/6_final.odb` and kept `base_layers`, `ports`, `pins`, `pin_order` and `outline`;
  `frozen` read 0 changes in each. `equiv` compares the ECO's netlist with the netlist
  synthesized from the new RTL (9,341 registers). `make frozen-selftest` moves one used spare
  by a site, and `frozen` fails on it as it must.
* The testbench checks that the bit is 0 after a frame without back-pressure, 1 after one with
  it, and cleared when the next frame is taken; every existing check stays, and the
  `data[31:6]` check of `CORE_STATUS` narrowed to `[31:7]`. `make stall-mutants` runs seven own
  mutants of the new logic, and the bench catches each (doc/verification.rst).
* Against release 1.2 (runs/metal_eco_release.rst): setup +21.9 ps (+21.7), hold +9.8 ps at FF
  (+9.8), power 59.225 mW (59.221), standard cells 22.401 mW (22.397), port skew 40.9 ps at SS
  (41.0), worst clock pin 35.9 ps at TT (35.9), the stepper loop +53.7, +320.3 and +470.9 ps of
  setup at SS, TT and FF (+54.1, +320.5, +471.2) and +64.9, +43.9 and +31.5 ps of hold.
* The new paths meet timing with spare cells only: the flag's register reads +49.3 ps of setup
  at SS and +30.0 ps of hold at FF, the synchronizer's second stage +27.5 ps of hold at FF, and
  the worst slew on a new net is 73.6 ps at SS (runs/metal_eco_release.rst, New paths).
* 786 spares were left in 50 groups. On release 1.3's layout all 800 are free.

![metal ECO: the change list's wires over the spare groups](runs/wrp_eco.png)

The ECO procedure (picking spares, the change list's format, the commands, and what the frozen
check proves and what it does not) is in the integration notes (Spare cells and metal ECO).

## Release 1.2

Release 1.2 puts spare cells into the base layers, so that a late logic fix costs only metal and
via masks, at the same function, clock and outline. `tb/` is equal to release 1.1's:
`git diff 5105d5a 32e5918 -- tb/` prints nothing. Its database is the eighth full pass
(runs/eighth_pass.rst): one `make signoff` from a fresh clone of 32e5918 with an empty build
folder, then `signoff run --release` in the same clone.

* 50 groups of 17 cells (16 spares and a TIELO) stand on an 11 x 6 grid, none in a macro halo
  or a bank channel: 850 cells, 114.5 um2, 1.1% of the logic cells and of their area. The
  mix, the grid and what each cell can build are in the specification (Spare cells). No
  standard-cell point outside the bank channels lies more than 17.7 um from a group; the far
  ends of the channels lie up to 38.6 um from one, since the channels stay free. None is in
  use.
* The spares are FIRM and dont_touch, out of the scan chains (the targets and scan shift checks
  list the 100 spare flops as excluded) and off the clock tree: a spare flop's clock pin is tied
  low until an ECO connects it to the nearest leaf net.
* The targets check, the power split by unit and the layout picture show them as a group of
  their own (runs/eighth_pass_units.png). The spares read 0.010 mW on the workload.
* Against release 1.1 (runs/fifth_pass.rst): setup +21.7 ps (+12.3), hold +9.8 ps at FF
  (+9.9), power 59.22 mW (59.27), standard cells 22.40 mW (22.46), cell area 10,433 um2
  (10,258), wire 551,710 um (554,794), worst pin slew 0.283 ns at FF (0.308), core_clk port
  skew 41.0 ps at SS (42.6), worst register clock pin 35.9 ps at TT (39.8).
* The stepper loop reads +54.1, +320.5 and +471.2 ps of setup at SS, TT and FF (1.1: +27.4,
  +304.8, +465.3) and +65.3, +44.2 and +31.7 ps of hold (`make loop-corners`, eighth pass).
* Release 1.1's findings were traced (runs/sixth_pass.rst): the power recovery had not caused
  the loop's fall from +51.5 to +27.4 ps (it touched 9 of the loop's 180 cells, none on the
  worst path), and the worst slew sat on flop outputs driving long wires. The recovery now
  leaves the loop alone, the ECO brings the loop's paths to +50 ps, the repair after global
  routing keeps 35% of slew margin, and recovered cells over 120 ps of output slew go back.
* Hold at FF is +9.8 ps (+9.836), 0.1 ps under release 1.1's +9.9 ps, on a logic path into a
  bank's write enable, which the ECO's hold step (scan hops only) does not touch; none of
  runs/hold_buffers.rst's fixes was built, and the hold buffers rose from 3,221 to 3,392
  (runs/eighth_pass.rst, Hold at FF).

Three passes led to it. The sixth (runs/sixth_pass.rst) failed only `clocks`: core_clk port
skew 53.6 ps of 50 at SS, and one register at the far end of an inner clock net at 80.0 ps of
60 at TT. The seventh (runs/seventh_pass.rst), a release run of 38e6a43, met both with a clock
step in the ECO, but that step routed a moved clock pin and extracted the design in the same
session, and `extract_parasitics` rewrote every net without its patch shapes, so `routing`,
`drc` and `lvs` failed. From e5fd276 the clock tree stage keeps registers off inner clock
nets, and the ECO routes nothing.

## Release 1.1

Release 1.1 changes the RTL for power, with the reason in 8f10b24's commit: sign-off's power
check of release 1.0 put 45.74 of its 85.32 mW on the placeholder Liberty's clock energy at the
17 macro clock pins, which ran every cycle.

* Each bank wrapper gates `wclk` by the bank's write enable and `rclk` by its read enable, and
  the mesh wrapper gates its clock by `ce`, each through `wrp_clock_gate` with `scan_en` as
  test enable. A macro ignores an edge with its enable low, so no cycle changes: the locked
  bench (16 of 16), equivalence, the RTL and gate-level checks, mutants, coverage, the
  four-state check and the scan shift run all pass. The gates hang on the register tree beside
  their macros. The enables lose about 76 ps at SS to the gates' setup and earlier clock, of a
  margin of 389 ps and more (specification, Power).
* The timing ECO moves cells with a wide setup margin at SS one threshold flavour slower, which
  took the standard cells from 23.46 to 22.46 mW.
* The hold buffers fell from 4,445 to 3,221 (3,042 at the tree, 179 at global route), and hold
  at FF rose from +3.0 to +9.9 ps. The causes of release 1.0's buffers are in
  runs/hold_buffers.rst; none of its fixes was built.
* `make signoff` also runs the power split by unit and class (runs/power_by_unit.rst). The
  per-bank read enable that runs/read_enable.rst counts (about 13 mW more) was not built.

The power figures rest on the placeholder macro views: real SRAMs spend most of their clock
energy in enabled cycles, so both 85.32 and 59.27 mW are estimates.

## Release 1.0.1

Release 1.0.1 is commit d0327ff, on the database of release 1.0. `signoff run --release` in the
same clone on the same database gave **SIGNOFF PASS** with the release bars (29 checks passed,
release true, nothing open). It changes no cell, wire or constraint of the block:

* The timing models come as a late and an early model per corner (`wrp_SS_max.lib` with
  `wrp_SS_min.lib`, `wrp_FF_max.lib` with `wrp_FF_min.lib`), read with `read_liberty -max` and
  `-min`. Release 1.0's single models were optimistic for hold at the SoC by 12 to 262 ps and,
  at large loads, early for setup by up to 1.4 ns; they must not be used. `make views-read`
  now fails where a model is more than 1 ps optimistic, and on the ten probed ports and the
  `ahb_hwdata[0]` to `ahb_hreadyout` path the models are within 0.1 ps of the block at SS and
  FF (runs/timing_models.rst).
* The power figure is split by class below, with what the placeholder macro views put into it
  and into the static drop.
* `make signoff` draws the signed database without fill, by unit and with its clock trees
  (runs/layout_pictures.rst), and the specification gains its floorplan and power sections.

## Release 1.0

Release 1.0 is commit 5939565. `signoff run --release` on the signed database of a fresh clone
beside the checkout (the fourth full pass's, built by one `make signoff` from an empty build
folder) gave **SIGNOFF PASS** with the release bars, 29 checks passed and nothing open
(runs/fourth_pass.rst). Every figure in this README names its run; all come from that pass.

Signed off: function (bench 16 of 16, coverage, mutants, gate-level runs on the synthesized and
final netlists, equivalence), structure and crossings, the floorplan and the outline goal
(die 23,441 um2), setup and hold in both modes at SS, TT and FF with extracted parasitics,
slew, capacitance, clock-pin slew and port skew, routing, DRC, LVS, IR drop and power, the
locked limits and the record. The project's own checks passed in the same run: four-state
reset, targets, scan shift and its self-test, and the stepper loop at every corner.

What the sign-off does not cover, or covers only as an estimate (its notes in the run):

* The tile-buffer banks and the mesh RAM have only typical timing views and stated power:
  paths through them carry a 10% derate, and power and IR drop are estimates.
* LVS traces the GDS's metal and vias to the cells' pins; ASAP7 has no LVS deck, so no device
  is extracted. ASAP7 has no antenna rules (antenna is N/A).
* DRC ran the deck on 50 of the die's 247 windows (the tool's sample); 20,498 markers of 16
  rules that stock blocks also break are not judged.
* Power leaves out glitches (activity from a run without cell delays). One control mutant of
  20 survives (u_sched.walk_tx, bit 5 stuck at 0); 233 of 29,679 equivalence points rest on
  random cycles, not a proof.
* Scan capture is not timed as a mode of its own, and the crossings check did not search the
  shift mode (it only shifts the chains). One set of RC rules serves the slow and the fast corner.
* Hold at FF passes by 3.0 ps (``m_axi_rdata[248]`` into the fill), little margin for the
  SoC's own flat analysis.
* The block takes 1.64% of the 2% static drop itself, so the split with the SoC's grid is open
  (doc/integration.rst). That drop was computed with about 7 mW a bank (the placeholder
  Liberty's clock power plus the stated 1.5 mW), so it is an upper bound on these views.
* Release 1.0's timing models had only the latest output arcs, optimistic for hold at the SoC.
  Release 1.0.1 replaces them (below).

**RTL freeze.** The RTL of 01984d9 is frozen, with the outline die 187.11 x 125.28 um
(23,441 um2, ratio 1.49, about 3:2), core 184.95 x 123.12 um, sized at 56.0% starting
utilization on the first synthesis (55.0% on the frozen netlist). From now on an RTL change
needs a reason from a report, a review or a failing test, written in its commit. The first full
pass asked for no RTL change: its misses are physical. The second pass's setup miss through
`u_frame.frame_eye` did (1eb49fe): eight copies of the eye select register now share its 166
multiplexers, with no change of function. Release 1.1's macro clock gates (8f10b24) did too,
for power, with no change of function.

## Hand-off views

`make views` writes the views into `build/views` from the signed database (`VIEWS_ODB`, by
default the timing ECO's, `build/flow/results/asap7/wrp/eco/6_final.odb`) and the sign-off run's parasitics (`VIEWS_SPEF_DIR`, by
default `build/signoff/full/parasitics`). None is committed. `make signoff` builds them after
the sign-off run.

| view | file | made by |
|---|---|---|
| layout | `wrp.gds` | copy of the final GDS |
| abstract | `wrp.lef` | `write_abstract_lef -bloat_occupied_layers`, VDD and VSS pins on M9 (checked) |
| netlist | `wrp.v` | `write_verilog` without fill, decap and tap cells or supplies |
| netlist with supplies | `wrp_pg.v` | `write_verilog -include_pwr_gnd`, every cell, for LVS |
| timing models, late (setup) | `wrp_SS_max.lib`, `wrp_FF_max.lib` | read with `read_liberty -max`; `write_timing_model`'s skeleton, output arcs holding the block's latest arrival and slew at each load point |
| timing models, early (hold) | `wrp_SS_min.lib`, `wrp_FF_min.lib` | read with `read_liberty -min`; the same skeleton, output arcs holding the block's earliest arrival and slew at each load point |
| parasitics | `wrp_SS.spef`, `wrp_FF.spef` | the sign-off extraction |
| constraints | `wrp_func.sdc`, `wrp_shift.sdc` | each mode's SDC read on the layout, then `write_sdc` |

Each corner needs both models, because OpenSTA keeps only the first of two arcs between the
same pins, so one file cannot carry a late and an early arc. Both are written one session a
corner (`flow/tcl/views_liberty.tcl`) from that corner's Liberty and SPEF and the functional
SDC without `set_driving_cell` and port delays. `make views-read` times the probed ports and
the `ahb_hwdata[0]` to `ahb_hreadyout` path on the abstract and each corner's pair against the
flat block, setup and hold at SS and FF (`build/views/read.rpt`), and fails where a model is
more than 1 ps optimistic. `make views-read-selftest` repeats it with the late model in place
of the early one, which must fail. `make loop-corners` writes the stepper loop and the clock arrival at
SS, TT and FF (`build/views/loop.rpt`). doc/integration.rst holds the integration notes, with the fourth pass's
figures.

## Reference model and testbench

`make model-check` runs the model's self-checks and then the same checks against a deliberately
wrong model, which must fail. `make model` prints the throughput estimate of the reference frame
and writes the test cases into `tests/cases`, and `make cases-check` fails if the committed
cases differ from what the model writes now. The self-checking testbench (`tb/wrp_tb.sv`, top
`wrp_tb`) runs through the sign-off: `make bench-signoff` builds it with Verilator and runs the
twelve runs listed in design.json. A thirteenth, `reset_commit`, needs the crossing delay
model and runs through `make crossing-bounds`. `make listed-mutants` applies nine own
one-line mutants of the plane edge clamps and of a commit's wait during a copy, and requires some run to fail on
each (doc/verification.rst, Listed mutants). Each run compares every stream beat with the model's expected
stream and checks the AXI, sideband, AHB and reset rules of the interface specification. The
`workload` run also measures pixels per lane per cycle (at least 0.8). The same command runs
coverage and mutants. The full `signoff run` repeats the bench on the synthesized and final
netlists, and `make xcheck` and `make scan-shift` run the four-state reset check and the scan
shift simulation.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), design review table, verification plan, model notes |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model, case generator and throughput estimate (Python) |
| `tb/` | self-checking testbench, four-state reset check, macro and ICG simulation models |
| `tests/` | generated test cases (`tests/cases`) and the project's own checks (`tests/checks`) |
| `constraints/` | SDC by mode (`wrp_func.sdc`, `wrp_shift.sdc`) |
| `flow/` | the physical flow: ORFS stages driven by `flow/flow.mk`, with our Tcl hooks; `flow/eco/` holds release 1.2.1's metal ECO change list, which runs at ebd6f66 |
| `signoff/` | sign-off configuration and the specification's limits; open items would stand in `pending` (none now) |
| `runs/` | run table, run records and the layout pictures |

## Tools

The project needs the `signoff` command (the sign-off of this design), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3. CI installs what Debian provides and fails when one of the others is
missing.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test command: `make -j 8 ci` without ORFS's stage reports (runs/ci_time.rst) |
| `make ci` | model checks, case freshness, lint, four-state reset check and its failing self-test, the crossing bounds sweep and its failing self-test, the listed mutants and their failing self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check and its failing self-test, `signoff run --early` on the placed database |
| `make model` | the throughput estimate and the test cases |
| `make synth floorplan place cts route final eco` | the flow stage by stage, each rerun when its inputs' content changes; `eco` is the timing ECO on the routed database (Vt swaps on setup paths and on late port registers' clock paths), the last stage of `make signoff` |
| `make flow-heat` | cell density and estimated congestion of the south-west corner after global route |
| `make unit-size` | cells and area by unit from a hierarchical synthesis (doc/spec.rst) |
| `make views`, `make views-read`, `make views-read-selftest`, `make loop-corners` | hand-off views, their consistency read and its failing self-test, the stepper loop at SS, TT and FF |
| `make power-by-unit`, `make power-by-unit-selftest` | sign-off's power split by unit and class with clock-gating coverage, and its failing self-test |
| `make flow-pictures` | the pictures of the signed database without fill (`runs/wrp_units.png`, `runs/wrp_clock.png`) |
| `make loop-place`, `make loop-final` | the stepper loop's worst paths at the slow and fast corners |
| `make crossing-bounds`, `make crossing-bounds-selftest` | the bench's `reset_commit` sweep with the crossings at their SDC bounds, and the same on release 1.2.1's module, which must fail |
| `make stall-mutants`, `make stall-mutants-selftest` | the own mutants of the stream stall flag, each of which the bench must catch, and their failing self-test |
| `make listed-mutants`, `make listed-mutants-selftest` | nine own one-line mutants of the plane edge clamps and of a commit's wait during a copy, each of which some run of the bench must catch, and their failing self-test |
| `make signoff` | every stage to GDS, the timing ECO, the project's own checks, the full sign-off run, then the views |
