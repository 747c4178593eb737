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
central channel. Release 1.1 adds 52 cells beside the register block in the
central channel and moves none (picture below the table).

## Releases

| Release | README commit | RTL, flow and configuration | Levels of record | `make signoff` record |
|---|---|---|---|---|
| 1.0 | f8feb9b | 94ab034 | `slice-signoff-c`, `top-signoff-c` | runs/2026-12-26-make-signoff-release.rst |
| 1.1 | the commit that adds this row | 838a372 (RTL of 1.0 with `eco/`); e2930e9 for the top's tree orientation, same layouts | `slice-signoff-c`, `top-signoff-c`, `top-eco-a` | runs/2026-12-27-rebuilt-base.rst, on the slice of runs/2026-12-27-make-signoff-empty-build.rst |

Release 1.1 makes the drop counters `DONE_DROPS` and `ISSUE_DROPS` clear on
read, and `ID` reads 0x0B51. It is a functional ECO on the routed top of
release 1.0: `rtl/`, `tb/` and `model/` stay as released, the change is a
patch in `eco/`, and `flow/rob_top/eco_clear_on_read.tcl` makes it on the
released top's database after checking that database's layout digest. The
slice's netlist, layout and views are those of release 1.0. Its RTL differs
in one simulation assertion, which release 1.0 also checked in scan shift,
where it could fire. The fix is part of `eco/rtl.patch`, and every level's
design file names the patched `rob_slice.v`.

## Status

Release 1.1 is not signed off, because it misses the core-domain skew
target. The 32 ring macros are sinks of `clk` and are clocked ahead of the
registers, so the spread over every `clk` sink is 136.3 ps at SS against
100 ps (76.2 ps at FF). The lead closes the macros' write hold at FF, and the
miss is listed in `signoff/pending`.

`make signoff SIGNOFF_FLAGS=--release` ran at 24e3df0 on a slice built from
an empty `build/` at ee6a5b6, whose inputs differ only in the design file's
name for the patched `rob_slice.v` (`runs/2026-12-28-flat-shift-and-skew.rst`).
Every layout repeated release 1.1 (slice DEF `e7b76d59...`, base top layout
digest `de4e2f3b...`, ECO DEF `5005517e...`). The slice, the base top and the
ECO level each give SIGNOFF PASS in their release runs, and every target
script passes except `make clock-skew`, so `make signoff` fails. Flat timing
reads the same copies of the kit's sequential Liberty as the signoff runs, on
which the clock gates pass the rising edge in `shift`, and times every
register in both modes.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| `make signoff`, release bars | SIGNOFF PASS at each level, scripts pass | every step passes but `make clock-skew` | 24e3df0, slice built at ee6a5b6 | missed |
| Release run (`--release`), slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `slice-rebuild-c` (layout of `slice-signoff-c`), 24e3df0 | met |
| Release run (`--release`), base top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, setup +29.1 ps, hold +15.6 ps at FF | `top-rebuild-g` (layout of `top-signoff-c`), 24e3df0 | met |
| Release run (`--release`), ECO level | SIGNOFF PASS | SIGNOFF PASS, 31 checks, `frozen`, `equiv` and `rtl` among them | `top-eco-c` (layout of `top-eco-a`), 24e3df0 | met |
| ECO base is the release | layout digest of `top-signoff-c` | `de4e2f3b...` from the rebuilt top; a top with other mirroring and `top-signoff-b` stopped the stage | `top-rebuild-g`, `make eco-base-check-fails` | met |
| ECO cells added, removed, moved | 52, 0, 0 (the ECO's own goals) | 52, 0, 0 | `top-eco-c` | met |
| ECO nets rerouted | 200 (the ECO's own goal) | 198 | `top-eco-c` | met |
| Setup at SS, slice, final | met | +7.5 ps | `slice-rebuild-c`, release run | met |
| Hold at SS and FF, slice, final | met | +28.8 ps, +3.7 ps | `slice-rebuild-c`, release run | met |
| Setup at SS, top, final, both modes | met | +29.1 ps | `top-eco-c`, release run | met |
| Hold at SS, TT and FF, top, final, both modes | met | +52.7 ps (SS), +33.0 ps (TT), +17.0 ps (FF) | `top-eco-c`, release run | met |
| Slew, capacitance, clocks at the top | 320 ps, port skew 55.6 ps, clock slew 60 ps | all items pass, clock slew 45.7 ps at TT, port skew 19.9 ps at SS | `top-eco-c`, release run | met |
| Router violations, slice and top | 0 | 0 and 0 | `slice-rebuild-c`, `top-eco-c` | met |
| Flat timing, func, SS setup and hold | met, no endpoint unconstrained | +10.8 ps, +33.3 ps | `make flat-timing` in make signoff at 24e3df0, on `top-eco-c` | met |
| Flat timing, func, FF setup and hold | met | +341.9 ps, +3.9 ps | same | met |
| Flat timing, shift, every register timed, SS setup and hold | met, no endpoint unconstrained | +390.3 ps, +33.3 ps | same | met |
| Flat timing, shift, FF setup and hold | met | +689.6 ps, +3.9 ps | same | met |
| Core-domain skew over every `clk` sink, registers and ring macros | 100 ps | 136.3 ps at SS, 76.2 ps at FF (registers alone 80.7 ps and 59.4 ps) | `make clock-skew` in make signoff at 24e3df0 | missed at SS |
| Fence release latency | 9 cycles | 9 | bench, both releases | met |
| Completion latency | 11 cycles | 11 | bench, both releases | met |
| Issue and completion rate | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench, both releases | met |
| Banned cells, each level | 0 | 0 and 0 | cell report in make signoff at 24e3df0 | met |
| SLVT share, each level | 28% | 2.3% (slice), 2.4% (top) | same | met |
| Scan shift, final netlists | every chain shifts | 35 chains, 36,826 flops | `make scan-shift-rob_top` in make signoff at 24e3df0 | met |
| No control output unknown after reset, final netlists | none | none, 400 cycles | `make reset-xcheck` in make signoff at 24e3df0 | met |
| Instances | about 25,000 and 17,000 | 26,092 (slice), 8,866 (top) | `slice-rebuild-c`, `top-eco-c` | CONNS = 28 |
| Idle power against workload | 15% | 9.9% (1.269 mW against 12.866 mW at TT) | `make idle-power` in make signoff at 24e3df0 | met |
| Static IR drop, slice's share | 0.5% | 0.353% (VDD), 0.369% (VSS) | `slice-rebuild-c`, release run | met |
| Static IR drop, top's share | 2.0% | 0.372% (VDD), 0.418% (VSS) | `top-eco-c`, release run | met |
| Static IR drop, summed over the levels | 2.5% | 0.725% (VDD), 0.787% (VSS) | `make ir-sum` in make signoff at 24e3df0 | met |

Timing figures are at the SS corner for setup and at SS, TT and FF for hold,
with 5% derates and the stated uncertainty, on extracted parasitics. The bench
figures come from `signoff run --only bench` on every level in CI. Figures
that pass through the SRAM macros rest on their typical-only model and are
estimates. The idle-power activity comes from the workload run of the release
1.0 RTL with release 1.1's `rob_slice.v`, which reads no counter, so the two
releases behave alike in it. Run records are in `runs/`.

![cells added by the release 1.1 ECO](runs/rob_top_eco_cells.png)

The 52 cells of the ECO (highlighted) on free sites beside the register
block's flops, in the central channel between the slices.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/` | Testbench and reference model |
| `eco/` | Release 1.1 patches of the RTL, testbench and model, applied by make to a copy |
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

It runs `signoff run --only lock,design,bench,coverage,mutants` for the
slice, the base top and the release 1.1 ECO level, all three on the patched
`rob_slice.v`, the slice's flow
through placement with the floorplan check, `signoff run --early` on the
placed slice and on the top's netlist, the release 1.1 unit bench of the core
registers and the top bench through scan shift, each on the patched copy and
on release 1.0's file, and the checks of the cell-list report, the floorplan
check, flat timing, the flat repair and clock skew on bad inputs. It took
14 minutes on an unloaded machine at 2f66bab.

| Command | Result |
|---|---|
| `make synth-rob_slice`, `make place-rob_slice` | netlist and placed database in `build/rob_slice/` |
| `make place-rob_top` | the top on the slice's abstract |
| `make check-floorplan-rob_slice` | floorplan and scan targets on the placed slice |
| `make model`, `make model-fails` | the Murphi models (outside CI), and their planted fault |
| `make fifo-bound` | proof that the issue FIFO holds at most four records, and its check on a loosened pick |
| `make route-ports-rob_top` | ECO on a top whose route failed at a buffer on a slice's scan port: the buffers come off and the nets are routed again |
| `make buffer-eco-rob_top` | hold and slew buffers added to the routed top and routed in place, into `5_3_eco_route.odb`, outside the flow's chain |
| `make eco-sources` | release 1.1 sources: `rtl/`, `tb/` and `model/` with `eco/*.patch` applied, in `build/eco/src/` |
| `make eco-rob_top` | the release 1.1 ECO on `build/rob_top/6_final.odb` (or on another build named by `ECO_BASE`), after its layout digest check, to GDS in `build/rob_top_eco/` |
| `make eco-base-check-fails ECO_OTHER_BASE=...` | the ECO stage must stop on a top that is not the release |
| `make chain-buffer-order-list RELEASE_TOP_SYNTH=...` | the numbering of the buffers that synthesis puts on the top's merge chains, from the release 1.0 top's `1_synth.v` |
| `make tree-orientation-list RELEASE_TOP_CTS=...`, `make tree-orientation-fails` | the list of the tree's delay buffer orientations from the release 1.0 top's `4_cts.odb`, and the orientation step stopping on a top without that tree |
| `make eco-shift-bench`, `make eco-shift-bench-fails` | the release 1.1 top bench through scan shift from eight seeds, and the same bench stopping on release 1.0's `busy` assertion |
| `make eco-regs-bench`, `make eco-regs-bench-fails` | release 1.1 unit bench of `rob_core_regs` (every sum of drops at every edge around a counter read), and the same bench failing on release 1.0's file |
| `make views` | hand-off views of the slice and the ECO's top (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC a mode and corner with the budgets as numbers) with a manifest, in `build/views/`; `make views-sdc-fails` shows the SDC check rejecting bad constraints |
| `make signoff` | both levels from RTL to GDS, the release 1.1 ECO, a whole signoff run of the slice, the base top and the ECO level, and the target scripts on the ECO's top, with a summary in `build/signoff/summary.txt` (4 to 6 hours from an empty `build/`); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make flat-timing`, `make clock-skew`, `make idle-power`, `make ir-sum` | the targets across the hierarchy on the final levels |
| `make flat-timing-gated-fails`, `make flat-eco-gated-fails`, `make clock-skew-spread-fails` | planted cases: a register behind a clock gate untimed in `shift` on the kit's own Liberty, a flat repair swap without a timed hold path, and sinks spread over 100 ps |

`build/` is created by the flow; a stage reruns when the content of its
inputs changes.
