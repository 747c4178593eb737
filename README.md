# Ferrierite-ROB reorder engine

The reorder engine of a scale-out NIC makes the completions and fences of
sprayed RDMA writes visible in issue order. Done events from the placement
engine arrive in any order; the block keeps a window of 32 entries for each of
224 connections, retires them in order and sends completion records and retire
notices (window credits and fence releases). It is built for ASAP7 at 900 MHz
on a restricted cell list, as one top level, `rob_top`, holding eight copies
of the hardened partition `rob_slice` with four SRAM macros each.

![rob_top after routing](runs/rob_top_final.png)

The routed top (run `top-final-t`): eight slices in two rows, the north row
as placed and the south row mirrored, with the top's logic in the spine
between them and the clock entry at the north edge of the central channel.

## Status

The levels of record are the slice that the clean run of `make signoff` built
at 9b06a1f (`slice-signoff-a`) and the top that the flow now builds from that
run's placement (`top-final-t`, 58b8138). The clean run had missed two
targets. Its top's clock spread reached 106.2 ps at SS, because setup repair
at global route had swapped one slice's clock delay chain to SLVT. Repairs
now leave the clock tree alone (2d9671b, 58b8138), and the spread is
80.4 ps. Its flat timing missed by 3.2 ps on a reset path, which the top reads
through a slice view that `write_timing_model` writes without the slice's
derates. A flat repair stage now checks the routed top against the flat
design and swaps the top's cells on any flat setup miss (104e82d). On
`top-final-t` the flat design passes before the stage, at +2.8 ps.

The design is not signed off. `make signoff` has run from a clean checkout
only at 9b06a1f (5 h 25 min, `runs/2026-12-25-make-signoff.rst`), and not at
the current commit, whose levels have been built stage by stage as above.
The open item is in `signoff/pending`. The RTL is frozen at 8a2f7d7.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Whole signoff run, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `slice-signoff-a`, 2d9671b | met |
| Release run (`--release`), slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `slice-signoff-a`, 58b8138 | met |
| Release run (`--release`), top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, the level check on the slice's release run among them | `top-final-t`, 58b8138 | met |
| `make signoff` from a clean checkout | SIGNOFF PASS at each level, scripts pass | at 9b06a1f: slice SIGNOFF PASS; top SIGNOFF FAIL on its record alone; flat setup -3.2 ps; clock spread 106.2 ps at SS | clean clone of 9b06a1f, 5 h 25 min | not run at the current commit |
| Setup at SS, slice, final | met | +7.5 ps | `slice-signoff-a`, whole run | met |
| Hold at SS and FF, slice, final | met | +28.8 ps, +3.7 ps | `slice-signoff-a`, whole run | met |
| Setup at SS, top, final, both modes | met | +19.9 ps | `top-final-t`, release run | met |
| Hold at SS, TT and FF, top, final, both modes | met | +16.0 ps worst (FF) | `top-final-t`, release run | met |
| Slew, capacitance, clocks at the top | 320 ps, port skew 55.6 ps, clock slew 60 ps | all items pass, clock slew 45.5 ps at TT, port skew 22.6 ps at SS | `top-final-t`, release run | met |
| Router violations, slice and top | 0 | 0 (`slice-signoff-a`), 0 (`top-final-t`) | | met |
| Flat timing, func, SS setup and hold | met | +2.8 ps, +33.3 ps | `make flat-timing` on `top-final-t` with `slice-signoff-a` | met |
| Flat timing, func, FF setup and hold | met | +338.3 ps, +3.5 ps | same | met |
| Flat timing, shift, SS and FF | met | +386.8/+63.1 ps (SS), +688.8/+24.9 ps (FF) | same | met |
| Core skew through the hierarchy | 100 ps | spread 80.4 ps at SS, 59.3 ps at FF | `make clock-skew` on `top-final-t` with `slice-signoff-a` | met |
| Fence release latency | 9 cycles | 9 | bench | met |
| Completion latency | 11 cycles | 11 | bench | met |
| Issue and completion rate | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench | met |
| Banned cells, each level | 0 | 0 and 0 | cell report of `slice-signoff-a` and `top-final-t` | met |
| SLVT share, each level | 28% | 2.3% (slice), 2.5% (top) | same | met |
| Scan shift, final netlists | every chain shifts | 35 chains, 36,826 flops | `make scan-shift-rob_top` on `top-final-t` with `slice-signoff-a` | met |
| No control output unknown after reset, final netlists | none | none, 400 cycles | `make reset-xcheck` on `top-final-t` with `slice-signoff-a` | met |
| Instances | about 25,000 and 17,000 | 26,092 (slice), 8,814 (top) | `slice-signoff-a`, `top-final-t` | CONNS = 28 |
| Idle power against workload | 15% | 9.8% (1.267 mW against 12.865 mW at TT) | `make idle-power` on `top-final-t` with `slice-signoff-a` | met |
| Static IR drop, slice's share | 0.5% | 0.353% (VDD), 0.369% (VSS) | `slice-signoff-a`, whole run | met |
| Static IR drop, top's share | 2.0% | 0.372% (VDD), 0.418% (VSS) | `top-final-t`, release run | met |
| Static IR drop, summed over the levels | 2.5% | 0.725% (VDD), 0.787% (VSS) | `make ir-sum` on those runs | met |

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
