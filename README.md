# Ferrierite-ROB reorder engine

The reorder engine of a scale-out NIC makes the completions and fences of
sprayed RDMA writes visible in issue order. Done events from the placement
engine arrive in any order; the block keeps a window of 32 entries for each of
224 connections, retires them in order and sends completion records and retire
notices (window credits and fence releases). It is built for ASAP7 at 900 MHz
on a restricted cell list, as one top level, `rob_top`, holding eight copies
of the hardened partition `rob_slice` with four SRAM macros each.

![rob_top after routing](runs/rob_top_final.png)

The routed top (run `top-final-n`): eight slices in two rows, the north row
as placed and the south row mirrored, with the top's logic in the spine
between them and the clock entry at the north edge of the central channel.

## Status

The design is not signed off: no level has had a whole `signoff run` with
SIGNOFF PASS, and `make signoff` has not been run whole from a clean
checkout. The RTL is frozen at 8a2f7d7.

The slice was routed again (`slice-final-h`, from the placement of
`slice-place-g`) with port buffers, the top's output loads and chains that end
on a reset flop. Its whole signoff run passes every check but the mutant
draw, which catches 25 of 30 against a bar of 26 (the survivors are
explained in the verification notes). The slice's view is now written from
its SPEF, since the view taken straight from the extractor left out coupling
capacitance and made the slice's clock tree 49 ps too fast. The top was
rebuilt on that view (`top-final-n`) with a strong driver at every slice
clock pin and its scan ports buffered in front of the slice pins. It routes
with no violation, and its signoff run of the timing, clock, electrical and
layout checks passes setup, hold, clocks, grid and routing, and fails on 20
data slew pins and on the static drop of VDD (2.22% against the top's share of
2%), which now counts the slices' current. Across the hierarchy, flat setup at
SS misses by 3.7 ps (was 127.9 ps) on the completion grant into a slice.
Every miss is listed with its figure in `signoff/pending`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Whole signoff run, slice | SIGNOFF PASS | OPEN: mutants 25 of 30 (bar 26), 28 checks passed | `slice-final-h`, 695dc20 | open |
| Whole signoff run, top | SIGNOFF PASS | not run whole; `--only` timing, clocks, electrical, layout fails on slew and IR | `top-final-n`, b21c668 | open |
| Setup at SS, slice, final | met | +7.0 ps | `slice-final-h`, whole run | met |
| Hold at SS and FF, slice, final | met | +29.7 ps, +4.7 ps | `slice-final-h`, whole run | met |
| Setup at SS, top, final, both modes | met | +51.9 ps | `top-final-n`, signoff `--only` | met |
| Hold at SS, TT and FF, top, final, both modes | met | +15.6 ps worst | `top-final-n`, signoff `--only` | met |
| Clocks at the top (port skew, clock slew) | 55.6 ps, 60 ps | all 16 items pass | `top-final-n`, signoff `--only` | met |
| Data slew, top | 320 ps | 386.5 ps, 20 pins at SS | `top-final-n`, signoff `--only` | missed |
| Router violations, slice and top | 0 | 0 (`slice-route-h`), 0 (`top-route-n`) | | met |
| Flat timing, func, SS setup and hold | met | setup -3.7 ps, hold +29.8 ps | `make flat-timing` on `top-final-n` with `slice-final-h` | missed |
| Flat timing, func, FF setup and hold | met | setup +339.8 ps, hold +4.7 ps | same | met |
| Flat timing, shift, SS and FF | met | +394.4/+65.7 ps (SS), +684.2/+24.5 ps (FF) | same | met |
| Core skew through the hierarchy | 100 ps | spread 72.6 ps at SS, 49.9 ps at FF | `make clock-skew` on `top-final-n` with `slice-final-h` | met |
| Fence release latency | 9 cycles | 9 | bench | met |
| Completion latency | 11 cycles | 11 | bench | met |
| Issue and completion rate | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench | met |
| Banned cells, each level | 0 | 0 and 0 | cell report of `slice-final-h` and `top-final-n` | met |
| SLVT share, each level | 28% | 2.3% (slice), 5.3% (top) | same | met |
| Scan shift, final netlists | every chain shifts | 35 chains, 36,826 flops | `make scan-shift-rob_top` on `top-final-n` with `slice-final-h` | met |
| No control output unknown after reset, final netlists | none | none, 400 cycles | `make reset-xcheck` on `top-final-n` with `slice-final-h` | met |
| Instances | about 25,000 and 17,000 | 26,204 (slice), 8,126 (top) | `slice-final-h`, `top-final-n` | CONNS = 28 |
| Idle power against workload | 15% | 14.98% (2.246 mW against 14.988 mW at TT) | `make idle-power` on `top-final-n` with `slice-final-h` | met, with no margin |
| Static IR drop, top's share | 2.0% | 2.22% (VDD), with the slices' current | `top-final-n`, signoff `--only` | missed |
| Static IR drop, summed over the levels | 2.5% | 0.779% (VDD), 0.518% (VSS) | `make ir-sum` on `slice-final-f` and `top-final-g` | not rerun; the top's run then left out the slices' current |

Timing figures are at the SS corner for setup and at SS, TT and FF for hold,
with 5% derates and the stated uncertainty, on extracted parasitics. The bench
figures come from `signoff run --only bench` on both levels in CI. Run records
are in `runs/`. The top's DRC and LVS were not run on `top-final-n`; they
passed on `top-final-g`. The hand-off views of `make views` were built from
`top-final-g` and `slice-final-f` and have not been rebuilt.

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
