# Ferrierite-ROB reorder engine

The reorder engine of a scale-out NIC makes the completions and fences of
sprayed RDMA writes visible in issue order. Done events from the placement
engine arrive in any order; the block keeps a window of 32 entries for each of
224 connections, retires them in order and sends completion records and retire
notices (window credits and fence releases). It is built for ASAP7 at 900 MHz
on a restricted cell list, as one top level, `rob_top`, holding eight copies
of the hardened partition `rob_slice` with four SRAM macros each.

![rob_top after routing](runs/rob_top_final.png)

The routed top of release 1.0 (run `top-signoff-c`): eight slices in two
rows, the north row as placed and the south row mirrored, with the top's
logic in the spine between them and the clock entry at the north edge of the
central channel.

## Status

The design is signed off. `make signoff SIGNOFF_FLAGS=--release` ran whole
from a clean clone of 94ab034 with an empty `build/` in 5 h 2 min, and every
step passed: both levels give SIGNOFF PASS in their release runs, and every
target script passes on the final data (`runs/2026-12-26-make-signoff-release.rst`).
The levels of record are `slice-signoff-c` and `top-signoff-c`. The slice is
bit for bit the slice of the run before at f23a1da. Release 1.0 is tagged on
the commit that carries this README, whose RTL, flow and configuration are
those of 94ab034. The RTL is frozen at 8a2f7d7. Nothing is open in
`signoff/pending`. The slice's route still takes about 2 h 40 min on 8 threads,
which is noted under open items in `doc/integration.rst`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| `make signoff` from a clean checkout, release bars | SIGNOFF PASS at each level, scripts pass | every step passes, 5 h 2 min | clean clone of 94ab034 | met |
| Release run (`--release`), slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the lock among them | `slice-signoff-c`, 94ab034 | met |
| Release run (`--release`), top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, the level check on the slice's release run among them | `top-signoff-c`, 94ab034 | met |
| Setup at SS, slice, final | met | +7.5 ps | `slice-signoff-c`, release run | met |
| Hold at SS and FF, slice, final | met | +28.8 ps, +3.7 ps | `slice-signoff-c`, release run | met |
| Setup at SS, top, final, both modes | met | +29.1 ps | `top-signoff-c`, release run | met |
| Hold at SS, TT and FF, top, final, both modes | met | +52.8 ps (SS), +32.6 ps (TT), +15.6 ps (FF) | `top-signoff-c`, release run | met |
| Slew, capacitance, clocks at the top | 320 ps, port skew 55.6 ps, clock slew 60 ps | all items pass, clock slew 45.7 ps at TT, port skew 20.0 ps at SS | `top-signoff-c`, release run | met |
| Router violations, slice and top | 0 | 0 (`slice-signoff-c`), 0 (`top-signoff-c`) | | met |
| Flat timing, func, SS setup and hold | met | +10.8 ps, +33.3 ps | `make flat-timing` in make signoff | met |
| Flat timing, func, FF setup and hold | met | +341.9 ps, +3.9 ps | same | met |
| Flat timing, shift, SS and FF | met | +387.8/+63.3 ps (SS), +688.5/+25.6 ps (FF) | same | met |
| Core skew through the hierarchy | 100 ps | spread 80.7 ps at SS, 59.4 ps at FF | `make clock-skew` in make signoff | met |
| Fence release latency | 9 cycles | 9 | bench | met |
| Completion latency | 11 cycles | 11 | bench | met |
| Issue and completion rate | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench | met |
| Banned cells, each level | 0 | 0 and 0 | cell report in make signoff | met |
| SLVT share, each level | 28% | 2.3% (slice), 2.5% (top) | same | met |
| Scan shift, final netlists | every chain shifts | 35 chains, 36,826 flops | `make scan-shift-rob_top` in make signoff | met |
| No control output unknown after reset, final netlists | none | none, 400 cycles | `make reset-xcheck` in make signoff | met |
| Instances | about 25,000 and 17,000 | 26,092 (slice), 8,814 (top) | `slice-signoff-c`, `top-signoff-c` | CONNS = 28 |
| Idle power against workload | 15% | 9.9% (1.269 mW against 12.866 mW at TT) | `make idle-power` in make signoff | met |
| Static IR drop, slice's share | 0.5% | 0.353% (VDD), 0.369% (VSS) | `slice-signoff-c`, release run | met |
| Static IR drop, top's share | 2.0% | 0.372% (VDD), 0.418% (VSS) | `top-signoff-c`, release run | met |
| Static IR drop, summed over the levels | 2.5% | 0.725% (VDD), 0.787% (VSS) | `make ir-sum` in make signoff | met |

Timing figures are at the SS corner for setup and at SS, TT and FF for hold,
with 5% derates and the stated uncertainty, on extracted parasitics. The bench
figures come from `signoff run --only bench` on both levels in CI. Figures
that pass through the SRAM macros rest on their typical-only model and are
estimates. Run records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/` | Testbench and reference model |
| `protocol/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `scripts/` | Cell list and its report, floorplan check, stage stamps |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review, verification plan |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS counts as signed off. `make model` also needs rumur
(Debian package `rumur`), and `make fifo-bound` needs SymbiYosys
(`sby`).

## Commands

The test command, which `.ci/run` calls on a fresh clone:

    make -j4 ci

It runs `signoff run --only lock,design,bench,coverage,mutants` for both levels, the
slice's flow through placement with the floorplan check, `signoff run
--early` on the placed slice and on the top's netlist, and the checks of the
cell-list report and the floorplan check on bad inputs.

| Command | Result |
|---|---|
| `make synth-rob_slice`, `make place-rob_slice` | netlist and placed database in `build/rob_slice/` |
| `make place-rob_top` | the top on the slice's abstract |
| `make check-floorplan-rob_slice` | floorplan and scan targets on the placed slice |
| `make model`, `make model-fails` | the Murphi models (outside CI), and their planted fault |
| `make fifo-bound` | proof that the issue FIFO holds at most four records, and its check on a loosened pick |
| `make route-ports-rob_top` | ECO on a top whose route failed at a buffer on a slice's scan port: the buffers come off and the nets are routed again |
| `make buffer-eco-rob_top` | hold and slew buffers added to the routed top and routed in place, into `5_3_eco_route.odb`, outside the flow's chain |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) with a manifest, in `build/views/` |
| `make signoff` | both levels from RTL to GDS, a whole signoff run of each and the target scripts, with a summary in `build/signoff/summary.txt` (about 5 hours); `SIGNOFF_FLAGS=--release` applies the release bars to both signoff runs |
| `make flat-timing`, `make clock-skew`, `make idle-power`, `make ir-sum` | the targets across the hierarchy on the final levels |

`build/` is created by the flow; a stage reruns when the content of its
inputs changes.
