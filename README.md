# Passionflower-WRP

Passionflower-WRP is the foveated passthrough warp resampler of a mixed-reality headset SoC,
built as one flat ASAP7 hard macro (level and top module `wrp`) for 1.0 GHz. It reads the ISP's
full, half and quarter resolution camera planes over a 256-bit AXI4 read master, warps them
through a lens-distortion mesh into fovea, mid ring and periphery regions that follow the gaze,
and writes RGB 10:10:10 pixels to the compositor over a 128-bit AXI4-Stream. Configuration and
the per-frame region tables arrive over AHB-Lite. Four bilinear lanes fed by a coordinate
stepper (the block's single-cycle loop) read eight double-buffered tile-buffer banks, and one
more SRAM holds the mesh.

![final layout](runs/wrp_final.png)

## Status

The design is **not signed off**. The second full pass (runs/second_pass.rst) is one
`make signoff` in a fresh clone of commit 5315059 with an empty build folder: synthesis to
GDS, the project's own checks and a full `signoff run` in both modes, in 166.6 minutes.
SIGNOFF FAIL, with 20 checks passed, IR drop and hold now among them. Every miss is in
`signoff/pending` with its figure. Routing, DRC, LVS and most slew misses lie in one patch on
the hclk region's west edge, where cells pile up on both sides of the region's boundary.
Setup misses by 131.3 ps through one weak buffer on `u_frame.frame_eye`'s fanout, and one
clock pin of the fill sits 63 um from its leaf buffer. The timing ECO stage (`make eco`) is
written and reached -10.4 ps in the flow's estimate on this pass's database, but its routing was not
run to the end.

**RTL freeze.** The RTL of 01984d9 is frozen, with the outline die 187.11 x 125.28 um
(23,441 um2, ratio 1.49, about 3:2), core 184.95 x 123.12 um, sized at 56.0% starting
utilization on the first synthesis (55.0% on the frozen netlist). From now on an RTL change
needs a reason from a report, a review or a failing test, written in its commit. The first full
pass asked for no RTL change: its misses are physical.

| target | specification | measured | from |
|---|---|---|---|
| reference frame throughput | at least 0.8 pixels per lane per cycle | 0.9349 | full signoff run, second pass |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26/30 and 14/20 | 16 of 16; coverage passed; mutants 100%, control 95% | full signoff run, second pass; coverage in CI |
| gate-level bench, equiv, rtl, crossings, structure | pass | pass | full signoff run, second pass |
| placed cells | about 50,000 (ceiling 100,000) | 70,734 synthesized; 76,594 cells in the final database | targets check, second pass |
| outline | about 3:2, 56% starting utilization | die 187.11 x 125.28 um (1.494), 55.03% | targets check, second pass |
| SLVT share | at most 35% of cells | 11.7% of the final cells | targets check, second pass |
| scan | 16 chains through every flop | 16 chains, 9,313 flops, shift simulation passes, fails on broken chains | `make scan-shift scan-shift-selftest`, second pass |
| setup, hold (extracted, 5% OCV) | met at SS and FF, both modes | setup -131.3 ps (60 endpoints); hold +5.9 ps | full signoff run, second pass |
| stepper loop | one 1.0 ns cycle | setup +41.4 ps SS, +480.4 ps FF; hold +39.9, +13.9 ps | `make loop-final`, second pass |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 1 pin at 121.8 ps; 74.2 ps | full signoff run, second pass |
| routing, DRC, LVS | clean | 1,286 router markers, 384 deck markers in 16 rules, 56 shorts, in one patch | full signoff run, second pass |
| IR drop | 2% | 0.87% VDD, 0.90% VSS | full signoff run, second pass |
| power | reported | 86.2 mW (macros at their stated power, an estimate) | full signoff run, second pass |

The block is flat, so flat timing across a hierarchy does not apply to it. The SDC sets no
clock-path slew limit, so no own clock-slew script is needed; signoff's clocks check measures
the 60 ps target. `make signoff` rebuilds every stage from a clean checkout, then runs the
four-state check, the targets check, the scan shift simulation and its self-test, the loop
report, the layout picture and the full `signoff run`. The second pass did all of this in one
run of the flow of 5315059. Since 5e520a3 `make signoff` also runs the timing ECO stage
after the final stage, and the checks and sign-off read the ECO's database
(`build/flow/results/asap7/wrp/eco`); no full run has been made with that stage yet.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), design review table, verification plan, model notes |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model, case generator and throughput estimate (Python) |
| `tb/` | self-checking testbench, four-state reset check, macro and ICG simulation models |
| `tests/` | generated test cases (`tests/cases`) and the project's own checks (`tests/checks`) |
| `constraints/` | SDC by mode (`wrp_func.sdc`, `wrp_shift.sdc`) |
| `flow/` | the physical flow: ORFS stages driven by `flow/flow.mk`, with our Tcl hooks |
| `signoff/` | sign-off configuration, the specification's limits and the open items (`pending`) |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the `signoff` command (the sign-off of this design), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3. CI installs what Debian provides and fails when one of the others is
missing.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test command: `make ci` |
| `make ci` | model checks, case freshness, lint, four-state reset check and its failing self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check and its failing self-test, `signoff run --early` on the placed database |
| `make model` | the throughput estimate and the test cases |
| `make synth floorplan place cts route final eco` | the flow stage by stage, each rerun when its inputs' content changes; `eco` is the timing ECO on the routed database |
| `make loop-place`, `make loop-final` | the stepper loop's worst paths at the slow and fast corners |
| `make signoff` | every stage to GDS, the project's own checks, then the full sign-off run |
