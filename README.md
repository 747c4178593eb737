# Ferrierite-ROB reorder engine

The reorder engine of a scale-out NIC makes the completions and fences of
sprayed RDMA writes visible in issue order. Done events from the placement
engine arrive in any order; the block keeps a window of 32 entries for each of
224 connections, retires them in order and sends completion records and retire
notices (window credits and fence releases). It is built for ASAP7 at 900 MHz
on a restricted cell list, as one top level, `rob_top`, holding eight copies
of the hardened partition `rob_slice` with four SRAM macros each.

![rob_top after routing](runs/rob_top_final.png)

The routed top (run `top-final-s`): eight slices in two rows, the north row
as placed and the south row mirrored, with the top's logic in the spine
between them and the clock entry at the north edge of the central channel.

## Status

The slice (`slice-final-h`) gives SIGNOFF PASS in its whole run and in its
release run, now that its own bench is its sign-off bench (30e4f7a). The top
was rebuilt with small clock buffers ahead of its clock gates, which brings
the idle power from 15.09% to 8.9%, and with its loaded leaf buffers upsized
for clock slew (`top-final-s`, baad80c). Its whole signoff run gives SIGNOFF PASS with 29 checks passed, and its
release run SIGNOFF PASS with 30, its level check on the slice's release run
among them.

The design is not signed off as a whole. Flat timing misses by 6.4 ps at SS
on one reset path into `u_slice_6`, which the top reads through the slice's
view at +19.2 ps, because `write_timing_model` leaves the slice's derates
out of the view. `make signoff` was run once from a clean checkout at
9b06a1f (5 h 25 min, `runs/2026-12-25-make-signoff.rst`): the slice passed,
the top failed only on its record, which has been renewed since, and its
rebuilt slice put the clock spread through the hierarchy at 106.2 ps. The open items are in
`signoff/pending` with their figures. The RTL is frozen at 8a2f7d7.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Whole signoff run, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `slice-final-h`, daae46a | met |
| Release run (`--release`), slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `slice-final-h`, 30e4f7a | met |
| Whole signoff run, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `top-final-s`, baad80c | met |
| Release run (`--release`), top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, the level check on the slice's release run among them | `top-final-s`, 0a4dbaa | met |
| `make signoff` from a clean checkout | SIGNOFF PASS at each level, scripts pass | slice SIGNOFF PASS; top SIGNOFF FAIL on its record alone; flat setup -3.2 ps; clock spread 106.2 ps at SS | clean clone of 9b06a1f, 5 h 25 min | missed |
| Setup at SS, slice, final | met | +7.0 ps | `slice-final-h`, whole run | met |
| Hold at SS and FF, slice, final | met | +29.7 ps, +4.7 ps | `slice-final-h`, whole run | met |
| Setup at SS, top, final, both modes | met | +19.2 ps | `top-final-s`, whole run | met |
| Hold at SS, TT and FF, top, final, both modes | met | +15.2 ps worst (FF) | `top-final-s`, whole run | met |
| Slew, capacitance, clocks at the top | 320 ps, port skew 55.6 ps, clock slew 60 ps | all items pass, clock slew 44.2 ps at TT, port skew 37.0 ps at SS | `top-final-s`, whole run | met |
| Router violations, slice and top | 0 | 0 (`slice-route-h`), 0 (`top-final-s`) | | met |
| Flat timing, func, SS setup and hold | met | -6.4 ps (TNS -8.5 ps), +29.8 ps | `make flat-timing` on `top-final-s` with `slice-final-h` | missed |
| Flat timing, func, FF setup and hold | met | +335.9 ps, +4.7 ps | same | met |
| Flat timing, shift, SS and FF | met | +387.2/+53.3 ps (SS), +693.3/+23.8 ps (FF) | same | met |
| Core skew through the hierarchy | 100 ps | spread 70.8 ps at SS, 41.5 ps at FF | `make clock-skew` on `top-final-s` with `slice-final-h` | met |
| Fence release latency | 9 cycles | 9 | bench | met |
| Completion latency | 11 cycles | 11 | bench | met |
| Issue and completion rate | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench | met |
| Banned cells, each level | 0 | 0 and 0 | cell report of `slice-final-h` and `top-final-s` | met |
| SLVT share, each level | 28% | 2.3% (slice), 3.0% (top) | same | met |
| Scan shift, final netlists | every chain shifts | 35 chains, 36,826 flops | `make scan-shift-rob_top` on `top-final-s` with `slice-final-h` | met |
| No control output unknown after reset, final netlists | none | none, 400 cycles | `make reset-xcheck` on `top-final-s` with `slice-final-h` | met |
| Instances | about 25,000 and 17,000 | 26,204 (slice), 8,860 (top) | `slice-final-h`, `top-final-s` | CONNS = 28 |
| Idle power against workload | 15% | 8.9% (1.249 mW against 13.962 mW at TT) | `make idle-power` on `top-final-s` with `slice-final-h` | met |
| Static IR drop, slice's share | 0.5% | 0.376% (VDD), 0.369% (VSS) | `slice-final-h`, whole run at daae46a | met |
| Static IR drop, top's share | 2.0% | 0.377% (VDD), 0.424% (VSS) | `top-final-s`, whole run | met |
| Static IR drop, summed over the levels | 2.5% | 0.753% (VDD), 0.793% (VSS) | `make ir-sum` on the two whole runs | met |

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
| `make views` | hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) with a manifest, in `build/views/` |
| `make signoff` | both levels from RTL to GDS, a whole signoff run of each and the target scripts, with a summary in `build/signoff/summary.txt` (several hours) |
| `make flat-timing`, `make clock-skew`, `make idle-power`, `make ir-sum` | the targets across the hierarchy on the final levels |

`build/` is created by the flow; a stage reruns when the content of its
inputs changes.
