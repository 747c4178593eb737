# Ferrierite-ROB reorder engine

The reorder engine of a scale-out NIC makes the completions and fences of
sprayed RDMA writes visible in issue order. Done events from the placement
engine arrive in any order; the block keeps a window of 32 entries for each of
224 connections, retires them in order and sends completion records and retire
notices (window credits and fence releases). It is built for ASAP7 at 900 MHz
on a restricted cell list, as one top level, `rob_top`, holding eight copies
of the hardened partition `rob_slice` with four SRAM macros each.

![rob_slice after placement](runs/rob_slice_place.png)

The slice after placement (run `slice-place-28c`): the four ring banks stand
against the north edge, and every pin is on the south edge, which faces the
top's spine.

## Status

The design is not signed off. The RTL is frozen at 8a2f7d7 and the outlines
are derived from its netlist. The slice is routed with no router violation
(run `slice-route-c`); its extraction, the ECO stage, final views, GDS and a
whole signoff run are the next work. The top, on the slice's clock-tree
view, is globally routed without overflow, and its detailed routing stopped
with 20 violations against the power grid's via stacks. Open items, each
with its figure, are in `signoff/pending`; `make signoff` runs every level
to GDS, signoff on each and the target scripts.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS after placement, slice | about -55 ps | -3.8 ps (TNS -39.8 ps) | `slice-place-28c`, 1df06a2 | met at placement |
| Setup at SS after placement, top on the slice's abstract | about -55 ps | +27.4 ps | `top-place-a`, fb0d258 | met at placement |
| Setup at SS, hold at SS and FF, every mode and level, routed | met | not run | | open |
| Fence release latency | 9 cycles | 9 | bench, 1df06a2 | met |
| Completion latency | 11 cycles | 11 | bench, 1df06a2 | met |
| Issue and completion rate | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench, 1df06a2 | met |
| Banned cells, each level | 0 | 0 (slice placed, top placed) | `slice-place-28c`, `top-place-a` | met so far |
| SLVT share, each level | 28% | 0.1% (slice), 0% (top) | `slice-place-28c`, `top-place-a` | met so far |
| Setup and hold at the slice's global route | met | -11.2 ps setup, +31.4 ps hold at SS, +5.1 ps at FF | `slice-grt-c`, 67e4807 | open |
| Setup and hold at the top's global route | met | -11.7 ps setup, +17.2 ps hold at SS, -6.2 ps at FF | `top-grt-d` | open |
| Setup and hold of the routed slice, extracted | met | -29.7 ps setup, +30.8 ps hold at SS, +6.5 ps at FF, before the ECO repair | `slice-route-c`, ECO stage stopped | open |
| Router violations, slice and top | 0 | 0 (slice), 20 (top, stopped) | `slice-route-c`, `top-route-d` | open at the top |
| Slice instances | about 25,000 | 25,855 after the clock tree and hold repair | `slice-cts-b` | CONNS = 28 |
| Idle power against workload | 15% | 2.8% on the placed levels with estimated wires | `make idle-power`, 639e168 | met on placed data |
| Core skew through the hierarchy | 100 ps | not measured; register latency inside the slice spans 210 to 328 ps at SS | `slice-cts-b` | open |
| Static IR drop | 2.5% | not measured | | open |

The bench figures come from `signoff run --only bench` on both levels; the
placement figures from the flow's own reports at the SS corner with ideal
clocks, 5% derates and 33 ps of setup uncertainty. Run records are in
`runs/`, and the sign-off items that are still open in `signoff/pending`.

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

`build/` is created by the flow; a stage reruns when the content of its
inputs changes.
