#!/usr/bin/env python3
"""Build a simulation library of the ASAP7 cells from the kit's Verilog models."""

import argparse
import pathlib
import re
import sys

FLAVORS = ("R", "L", "SL")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
TIMING = re.compile(r"^\s*// Additional timing wires.*?^\s*endspecify\b|^\s*specify\b.*?^\s*endspecify\b", re.M | re.S)
DELAYED_WIRES = re.compile(r"^\s*wire delayed_[^;]*;\n", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--clock-to-q", default="0.05", help="flop and latch output delay in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < 6:
        sys.exit(f"cell_library: kit models missing in {kit}: {missing or 'asap7sc7p5t_*_RVT_*.v'}")

    # The zero-delay models would let a flop behind a clock gate capture the new value of a flop on
    # the ungated clock in the same time step, so every storage output gets a small delay.
    text = ""
    delayed = 0
    for path in sources:
        body, count = FLOP_OUTPUT.subn(
            lambda m: f"{m.group(1)}buf #({args.clock_to_q}) ({m.group(2)}, {m.group(3)});", path.read_text())
        # Timing is not simulated, so the specify blocks, the gates that only feed them and the delayed
        # copies of the inputs are left out. This halves the run time of Icarus.
        body = DELAYED_WIRES.sub("", TIMING.sub("", body))
        body = re.sub(r"\bdelayed_(\w+?)__bar\b", r"\1__inverted", body)
        body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
        text += f"// {path.name}\n{body}\n"
        delayed += count

    modules = {}
    for match in MODULE.finditer(text):
        modules.setdefault(match.group(1), match.group(0))
    if not any(name.startswith("SDFH") for name in modules) or not any(name.startswith("ICG") for name in modules):
        sys.exit("cell_library: no scan flop or clock gate model found in the kit")

    # The kit ships RVT models only. LVT and SLVT cells have the same function, so they get renamed copies.
    copies = []
    for flavor in FLAVORS[1:]:
        for name, body in modules.items():
            copies.append("`timescale 1ns/10ps\n`celldefine\n"
                          + re.sub(rf"\b{name}_ASAP7_75t_R\b", f"{name}_ASAP7_75t_{flavor}", body, count=1)
                          + "\n`endcelldefine\n")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text + "\n".join(copies))
    print(f"cell_library: {len(modules)} cells in {len(FLAVORS)} flavors, "
          f"{delayed} storage outputs delayed by {args.clock_to_q} ns, in {out}")


if __name__ == "__main__":
    main()
