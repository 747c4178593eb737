# Ferrierite-ROB reorder engine

The reorder engine of a scale-out NIC makes the completions and fences of
sprayed RDMA writes visible in issue order. Done events from the placement
engine arrive in any order; the block keeps a window of 32 entries for each of
224 connections, retires them in order and sends completion records and retire
notices (window credits and fence releases). It is built for ASAP7 at 900 MHz
on a restricted cell list, as one top level, `rob_top`, holding eight copies
of the hardened partition `rob_slice` with four SRAM macros each.

![rob_top after routing](runs/rob_top_final.png)

The routed top (run `top-signoff-b`): eight slices in two rows, the north row
as placed and the south row mirrored, with the top's logic in the spine
between them and the clock entry at the north edge of the central channel.

## Status

The levels of record are those that `make signoff` built from a clean clone
of f23a1da (`slice-signoff-b` and `top-signoff-b`,
`runs/2026-12-26-make-signoff.rst`). Both levels give SIGNOFF PASS in their
whole and release runs, and every target script passes on their data. The
slice is line for line the slice of the previous clean run at 9b06a1f.

The design is not signed off, because the run of `make signoff` itself
ended in FAIL. In its last wave the floorplan check's make rebuilt the
slice's final stage while the flat timing and clock skew sessions read the
slice's SPEF, and both stopped on a syntax error. Run again on the same
data, the three steps pass. The make rules of the final stages are fixed
(34afb1e), and `make signoff` has not run since. The open item is in
`signoff/pending`. The RTL is frozen at 8a2f7d7.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Whole signoff run, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (lock not applicable in the clone) | `slice-signoff-b`, f23a1da | met |
| Release run (`--release`), slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `slice-signoff-b`, 34afb1e | met |
| Whole signoff run, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (lock not applicable in the clone) | `top-signoff-b`, f23a1da | met |
| Release run (`--release`), top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, the level check on the slice's release run among them | `top-signoff-b`, 34afb1e | met |
| `make signoff` from a clean checkout | SIGNOFF PASS at each level, scripts pass | both levels pass; flat timing and clock skew stopped on a SPEF being rewritten, floorplan check stopped by hand; all three pass when run again on the same data | clean clone of f23a1da, 5 h 33 min | not met |
| Setup at SS, slice, final | met | +7.5 ps | `slice-signoff-b`, whole run | met |
| Hold at SS and FF, slice, final | met | +28.8 ps, +3.7 ps | `slice-signoff-b`, whole run | met |
| Setup at SS, top, final, both modes | met | +24.6 ps | `top-signoff-b`, whole run | met |
| Hold at SS, TT and FF, top, final, both modes | met | +51.5 ps (SS), +33.3 ps (TT), +17.7 ps (FF) | `top-signoff-b`, whole run | met |
| Slew, capacitance, clocks at the top | 320 ps, port skew 55.6 ps, clock slew 60 ps | all items pass, clock slew 45.2 ps at TT, port skew 22.3 ps at SS | `top-signoff-b`, whole run | met |
| Router violations, slice and top | 0 | 0 (`slice-signoff-b`), 0 (`top-signoff-b`) | | met |
| Flat timing, func, SS setup and hold | met | +7.5 ps, +33.3 ps | `make flat-timing` on `top-signoff-b` with `slice-signoff-b`, run again after make signoff | met |
| Flat timing, func, FF setup and hold | met | +337.9 ps, +3.4 ps | same | met |
| Flat timing, shift, SS and FF | met | +385.4/+64.2 ps (SS), +687.6/+24.9 ps (FF) | same | met |
| Core skew through the hierarchy | 100 ps | spread 80.4 ps at SS, 59.2 ps at FF | `make clock-skew` on the same levels, run again after make signoff | met |
| Fence release latency | 9 cycles | 9 | bench | met |
| Completion latency | 11 cycles | 11 | bench | met |
| Issue and completion rate | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench | met |
| Banned cells, each level | 0 | 0 and 0 | cell report in make signoff | met |
| SLVT share, each level | 28% | 2.3% (slice), 2.5% (top) | same | met |
| Scan shift, final netlists | every chain shifts | 35 chains, 36,826 flops | `make scan-shift-rob_top` in make signoff | met |
| No control output unknown after reset, final netlists | none | none, 400 cycles | `make reset-xcheck` in make signoff | met |
| Instances | about 25,000 and 17,000 | 26,092 (slice), 8,814 (top) | `slice-signoff-b`, `top-signoff-b` | CONNS = 28 |
| Idle power against workload | 15% | 9.9% (1.267 mW against 12.865 mW at TT) | `make idle-power` in make signoff | met |
| Static IR drop, slice's share | 0.5% | 0.353% (VDD), 0.369% (VSS) | `slice-signoff-b`, whole run | met |
| Static IR drop, top's share | 2.0% | 0.372% (VDD), 0.418% (VSS) | `top-signoff-b`, whole run | met |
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
| `make signoff` | both levels from RTL to GDS, a whole signoff run of each and the target scripts, with a summary in `build/signoff/summary.txt` (several hours) |
| `make flat-timing`, `make clock-skew`, `make idle-power`, `make ir-sum` | the targets across the hierarchy on the final levels |

`build/` is created by the flow; a stage reruns when the content of its
inputs changes.
