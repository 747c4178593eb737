# Ferrierite-ROB reorder engine

The reorder engine of a scale-out NIC makes the completions and fences of
sprayed RDMA writes visible in issue order. Done events from the placement
engine arrive in any order; the block keeps a window of 32 entries for each of
224 connections, retires them in order and sends completion records and retire
notices (window credits and fence releases). It is built for ASAP7 at 900 MHz
on a restricted cell list, as one top level, `rob_top`, holding eight copies
of the hardened partition `rob_slice` with four SRAM macros each.

![rob_top after routing](runs/rob_top_final.png)

The routed top (run `top-final-g`): eight slices in two rows, the north row
as placed and the south row mirrored, with the top's logic in the spine
between them and the clock entry at the north edge of the central channel.

## Status

The design is not signed off. The RTL is frozen at 8a2f7d7. Both levels are
routed with no router violation and have final views and GDS. A whole
`signoff run` of the slice passes every check but electrical (one net over
the slew limit, 13 unbuffered ports) and the mutant bar, which is pending.
A whole run of the top fails on hold at FF by 5.6 ps, data and clock slew,
port skew and unbuffered ports. Flat timing across the hierarchy misses
setup by 136.8 ps on the slice's completion valid into the top's arbiter,
the core registers spread over 168.9 ps against 100 ps, and the four-state
reset run finds each slice's first `scan_out` unknown. Idle power, IR drop,
the cell list and scan shift meet their targets.
Every miss is listed with its figure in `signoff/pending`. `make signoff`,
which rebuilds both levels from a clean checkout, has not been run whole;
the figures below come from the stages run one by one on the same scripts.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, slice, final | met | +10.1 ps | `slice-final-f`, e90df54 | met |
| Hold at SS and FF, slice, final | met | +30.8 ps, +6.5 ps | `slice-final-f`, e90df54 | met |
| Setup at SS, top, final | met | +15.3 ps | `top-final-g`, bbd10c3 | met |
| Hold at SS and FF, top, final | met | +31.7 ps, -5.6 ps | `top-final-g`, bbd10c3 | missed at FF |
| Flat timing, func, SS setup and FF hold | met | -136.8 ps, -10.3 ps | `make flat-timing` on `top-final-g` | missed |
| Flat timing, shift, SS and FF | met | +470.0/+42.1 ps, +723.7/+17.0 ps | `make flat-timing` on `top-final-g` | met |
| Router violations, slice and top | 0 | 0 and 0 | `slice-route-c`, `top-route-e` | met |
| Whole signoff run, slice | SIGNOFF PASS | FAIL: electrical | `slice-final-f`, 27ef0d6 | open |
| Whole signoff run, top | SIGNOFF PASS | OPEN: slack, clocks, electrical, levels | `top-final-g`, GDS of 711377e | open |
| Fence release latency | 9 cycles | 9 | bench, 1df06a2 | met |
| Completion latency | 11 cycles | 11 | bench, 1df06a2 | met |
| Issue and completion rate | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench, 1df06a2 | met |
| Banned cells, each level | 0 | 0 and 0 | `make cell-report-final` | met |
| SLVT share, each level | 28% | 2.7% (slice), 4.9% (top) | `make cell-report-final` | met |
| Scan shift, final netlists | every chain shifts | 4 chains (slice), 35 chains and 36,826 flops (top with slices) | `make scan-shift-rob_slice`, `make scan-shift-rob_top` on the final netlists | met |
| No control output unknown after reset, final netlists | none | `scan_out` of each slice's chain 0 unknown (ends on a data flop) | `make reset-xcheck` on the final netlists | missed |
| Instances | about 25,000 and 17,000 | 25,810 (slice), 7,058 (top) | `slice-final-f`, `top-final-g` | CONNS = 28 |
| Idle power against workload | 15% | 10.6% (1.47 mW against 13.89 mW at TT) | `make idle-power` on `top-final-g` | met |
| Core skew through the hierarchy | 100 ps | spread 168.9 ps at SS, 104.8 ps at FF | `make clock-skew` on `top-final-g` | missed |
| Static IR drop, summed over the levels | 2.5% | 0.779% (VDD), 0.518% (VSS) | `make ir-sum` on the two whole runs | met |

Timing figures are at the SS corner for setup and at SS and FF for hold,
with 5% derates and the stated uncertainty, on extracted parasitics, from
each level's final stage. The bench figures come from `signoff run --only
bench` on both levels. Run records are in `runs/`.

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
(Debian package `rumur`).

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
| `make views` | hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) with a manifest, in `build/views/` |
| `make signoff` | both levels from RTL to GDS, a whole signoff run of each and the target scripts, with a summary in `build/signoff/summary.txt` (several hours) |
| `make flat-timing`, `make clock-skew`, `make idle-power`, `make ir-sum` | the targets across the hierarchy on the final levels |

`build/` is created by the flow; a stage reruns when the content of its
inputs changes.
