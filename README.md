# Ferrierite-ROB reorder engine

The reorder engine of a scale-out NIC makes the completions and fences of
sprayed RDMA writes visible in issue order. Done events from the placement
engine arrive in any order; the block keeps a window of 32 entries for each of
224 connections, retires them in order and sends completion records and retire
notices (window credits and fence releases). It is built for ASAP7 at 900 MHz
on a restricted cell list, as one top level, `rob_top`, holding eight copies
of the hardened partition `rob_slice` with four SRAM macros each.

![rob_top after routing](runs/rob_top_final.png)

The routed top (run `top-final-j`): eight slices in two rows, the north row
as placed and the south row mirrored, with the top's logic in the spine
between them and the clock entry at the north edge of the central channel.

## Status

The design is not signed off: no level has had a whole `signoff run` with
SIGNOFF PASS, and `make signoff` has not been run whole from a clean
checkout. The RTL is frozen at 8a2f7d7.

The top was rebuilt from placement with a clock budget shared with the
slices (design specification, Clock budget) on the slice's views of
`slice-final-f`. Its signoff run on the final database, with every timing,
clock, electrical and layout check but DRC, LVS, power and IR, passes setup
and hold in both modes at SS, TT and FF, port skew and clock slew, and fails
on one router short beside a slice and two slew pins on scan input buffers.
Across the hierarchy, flat timing still misses setup at SS by 127.9 ps and
hold at FF by 5.6 ps, and the core registers spread over 179.5 ps at SS. The
root gate drives each slice's clock pin with about 137 ps of slew, which the
slice's view does not count, so the slices' registers are clocked about
117 ps after the top's. The slice was rebuilt with port buffers, output loads
from the routed top and new routing adjustments, but its detailed route was
stopped in its fifth pass (104 violations), so the slice's figures are still
those of `slice-final-f`. Every miss is listed with its figure in
`signoff/pending`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, slice, final | met | +10.1 ps | `slice-final-f`, e90df54 | met |
| Hold at SS and FF, slice, final | met | +30.8 ps, +6.5 ps | `slice-final-f`, e90df54 | met |
| Setup at SS, top, final, both modes | met | +17.4 ps | `top-final-j`, signoff `--only`, 59fff83 | met |
| Hold at SS, TT and FF, top, final, both modes | met | +50.2, +27.7, +14.7 ps | `top-final-j`, signoff `--only`, 59fff83 | met |
| Port skew at the top's port registers | 55.6 ps | 28.3 ps at SS | `top-final-j`, signoff `--only` | met |
| Clock slew at TT, top | 60 ps | 36.1 ps | `top-final-j`, signoff `--only` | met |
| Data slew, top | 320 ps | 344.7 ps on 2 scan input buffers | `top-final-j`, signoff `--only` | missed |
| Router violations, slice and top | 0 | 0 (`slice-route-c`), 1 short (`top-route-j`) | | missed at the top |
| Flat timing, func, SS setup and hold | met | setup -127.9 ps, hold +6.3 ps | `make flat-timing` on `top-final-j` with `slice-final-f` | missed |
| Flat timing, func, FF setup and hold | met | setup +258.0 ps, hold -5.6 ps | same | missed |
| Flat timing, shift, SS and FF | met | +458.8/+71.1 ps (SS), +725.9/+25.6 ps (FF) | same | met |
| Core skew through the hierarchy | 100 ps | spread 179.5 ps at SS, 87.7 ps at FF | `make clock-skew` on `top-final-j` with `slice-final-f` | missed at SS |
| Whole signoff run, slice | SIGNOFF PASS | FAIL: electrical | `slice-final-f`, 27ef0d6 | open |
| Whole signoff run, top | SIGNOFF PASS | not run whole; the `--only` run fails on routing and electrical | `top-final-j` | open |
| Fence release latency | 9 cycles | 9 | bench | met |
| Completion latency | 11 cycles | 11 | bench | met |
| Issue and completion rate | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench | met |
| Banned cells, each level | 0 | 0 and 0 | `make cell-report-final` on `slice-final-f`, `top-final-j` | met |
| SLVT share, each level | 28% | 2.7% (slice), 2.8% (top) | `make cell-report-final` | met |
| Scan shift, final netlists | every chain shifts | 35 chains, 36,826 flops | `make scan-shift-rob_top` on `top-final-j` with `slice-final-f` | met |
| No control output unknown after reset, final netlists | none | `scan_out[4i]` of every slice unknown (slice chain 0 ends on a data flop) | `make reset-xcheck` on `top-final-j` with `slice-final-f` | missed, the slice predates the fix |
| Instances | about 25,000 and 17,000 | 25,810 (slice), 8,641 (top) | `slice-final-f`, `top-final-j` | CONNS = 28 |
| Idle power against workload | 15% | 13.2% (1.90 mW against 14.44 mW at TT) | `make idle-power` on `top-final-j` with `slice-final-f` | met |
| Static IR drop, summed over the levels | 2.5% | 0.779% (VDD), 0.518% (VSS) | `make ir-sum` on the whole runs of `slice-final-f` and `top-final-g` | met, not rerun on `top-final-j` |

Timing figures are at the SS corner for setup and at SS, TT and FF for hold,
with 5% derates and the stated uncertainty, on extracted parasitics. The bench
figures come from `signoff run --only bench` on both levels in CI. Run records
are in `runs/`. The top's DRC, LVS, power and IR checks were not run on
`top-final-j`; they passed on `top-final-g`.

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
