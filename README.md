# Passionflower-WRP

Passionflower-WRP is the foveated passthrough warp resampler of a mixed-reality headset SoC,
built as one flat ASAP7 hard macro (level and top module `wrp`) for 1.0 GHz. It reads the ISP's
full, half and quarter resolution camera planes over a 256-bit AXI4 read master, warps them
through a lens-distortion mesh into fovea, mid ring and periphery regions that follow the gaze,
and writes RGB 10:10:10 pixels to the compositor over a 128-bit AXI4-Stream. Configuration and
the per-frame region tables arrive over AHB-Lite. Four bilinear lanes fed by a coordinate
stepper (the block's single-cycle loop) read eight double-buffered tile-buffer banks, and one
more SRAM holds the mesh.

![placed layout](runs/wrp_placed.png)

## Status

The design is **not signed off**. The RTL, bench, model and constraints are complete, and the
full design is placed at 1.0 GHz. The clock tree has been tried twice and routing has not
converged, so no full `signoff` run has been made. Every open sign-off item is in
`signoff/pending`. The RTL is not frozen yet.

| target | specification | measured | from |
|---|---|---|---|
| reference frame throughput | at least 0.8 pixels per lane per cycle | 0.9349 (model estimate 0.936) | `signoff run --only bench`, commit 87328cc |
| bench | every run passes | 12 of 12 runs, bit-exact against the model | `signoff run --only bench`, commit 0c085c0 |
| coverage | 90% of lines and branches | passed | `signoff run --only coverage`, commit 87328cc |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (survivor reachable only outside the register's range) | `signoff run --only mutants`, commit 0c085c0 |
| no unknown control output after reset | none | none (Icarus, four-state) | `make xcheck`, commit 33442b8 |
| placed cells | about 50,000 (ceiling 100,000) | 70,734 synthesized (71,057 at the first synthesis), 69,810 placed plus taps | CI flow run, commit 01984d9 |
| outline | about 3:2, 56% starting utilization | die 187.11 x 125.28 um (1.49), core 184.95 x 123.12 um, 56.0% at the first synthesis, 55.0% now | floorplan check in CI, commit 01984d9 |
| SLVT share | at most 35% of cells | 16.8% at synthesis | CI flow run, commit 01984d9 |
| setup at SS, placed | WNS no worse than -50 ps | WNS -13.9 ps, TNS -23.1 ps | CI flow run, commit 01984d9 |
| stepper loop, placed | one 1.0 ns cycle | +76.2 ps at SS, +503.8 ps at FF (setup); hold +40.7 and +15.3 ps | `make loop-place` on the CI placement, commit 01984d9 |
| setup and hold after the tree | met at SS and FF | -45.1 ps setup, +8.4 ps hold after 7,147 hold buffers (second trial) | runs/cts_trial.rst |
| routing, DRC, LVS, IR drop, power | clean, 2% drop | not reached | |

The block is flat, so flat timing across a hierarchy does not apply to it.
`signoff run --early` on the placed database and the project's floorplan and scan check run in
CI.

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
| `make ci` | model checks, case freshness, lint, four-state reset check and its failing self-test, `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan and scan check and its failing self-test, `signoff run --early` on the placed database |
| `make model` | the throughput estimate and the test cases |
| `make synth floorplan place cts route final` | the flow stage by stage, each rerun when its inputs' content changes |
| `make loop-place`, `make loop-final` | the stepper loop's worst paths at the slow and fast corners |
| `make signoff` | every stage to GDS, then the full sign-off run |
