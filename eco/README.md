# Release 1.1: drop counters clear on read

`DONE_DROPS` (0x11) and `ISSUE_DROPS` (0x12) clear on read from release 1.1, and `ID` reads 0x0B51. The
slice's simulation assertion on `busy` is silent in scan shift, which changes no netlist. The design of
release 1.0 stays as it is in `rtl/`, `tb/` and `model/`, and make applies the patches here to a copy in
`build/eco/src` (`make eco-sources`). Each patch is `diff -u` of the released files against the changed
ones, labelled `a/` and `b/`. The design files of all three levels name the patched `rob_slice.v`.

| Patch | Changes |
|---|---|
| `rtl.patch` | `rob_core_regs.v`: a read of a counter loads it with the sum of its own edge, and enables its clock gate. `rob_ring_node.v`: `ID` 0x0B51. `rob_slice.v`: the assertion that `busy` covers every eligible connection holds only while `scan_en` is low |
| `bench.patch` | `model/rob_ref.sv` and `tb/rob_bus.sv`, `tb/rob_env.sv`, `tb/rob_tb.sv`: the counters' read side effect in the model, the 1.1 cases in the `registers`, `reset_core` and `reset_ring` runs, and scan shift rounds at 100 MHz in `reset_both` and in `+test=shift`. `make eco-shift-bench` runs `+test=shift` from eight seeds, and `make eco-shift-bench-fails` checks that release 1.0's `rob_slice.v` stops on its assertion |
| `regs_bench.patch` | `tb/rob_core_regs_tb.sv`: a unit bench of `rob_core_regs` that meets reads and writes of both counters with every sum of drops at every edge around them, run by `make eco-regs-bench`, and `make eco-regs-bench-fails` checks that it fails on release 1.0 |

The layout change is `flow/rob_top/eco_clear_on_read.tcl`, run by `make eco-rob_top` on the released top's
routed database after checking that database's layout digest. The ECO level signs off with
`signoff/rob_top_eco.toml`, whose design file `designs/rob_top_eco.json` names the patched copy. The change
and its review are in the design specification (Release 1.1), the interface specification (register table and
meetings on one resource) and the design review (E1 to E6).
