#!/usr/bin/env python3
"""Copy a slice netlist with chain 1 cut at its middle flop and the middle flop of chain 2 out of shift."""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "sim"))
from netlist import read_netlists  # noqa: E402
from scan_chains import Tracer  # noqa: E402


def middle_flop(tracer, module, chain):
    tracer.chain = chain
    tracer.trace(module, f"scan_out[{chain}]", "")
    flops = [name for name, owner in tracer.visited.items() if owner == chain]
    return flops[len(flops) // 2]


def tie_pin(text, instance, pin):
    head = re.search(re.escape(instance) + r"\s*\(", text)
    if head is None:
        sys.exit(f"scan_break_chains: {instance} not found")
    end = text.index(";", head.end())
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", text[head.end():end])
    if count != 1:
        sys.exit(f"scan_break_chains: {instance} has no pin {pin}")
    return text[:head.end()] + body + text[end:]


source, target = sys.argv[1], sys.argv[2]
modules = read_netlists([source])
slice_module = modules["rob_slice"]
tracer = Tracer(modules)
cut = middle_flop(tracer, slice_module, 1)
unshifted = middle_flop(tracer, slice_module, 2)

text = pathlib.Path(source).read_text()
text = tie_pin(text, cut, "SI")
text = tie_pin(text, unshifted, "SE")
pathlib.Path(target).write_text(text)
print(f"scan_break_chains: SI of {cut} tied low, SE of {unshifted} tied low, in {target}")
