#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and write the scan shift bench's view of the design."""

import argparse
import pathlib
import re
import sys

from netlist import drivers, read_netlists

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCKS = ("clk", "ring_clk")
MAX_STEPS = 200000


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.pins = {}
        self.visited = {}
        self.chain = None

    def trace(self, module, bit, path):
        """Walk back from a bit to an input port and return the flops, inversions and port bit passed."""
        if module.name not in self.drivers:
            self.drivers[module.name] = drivers(module, self.modules)
        driven_by = self.drivers[module.name]
        inputs = module.input_bits()
        flops = inversions = 0
        for _ in range(MAX_STEPS):
            bit = module.resolve(bit)
            if bit in inputs:
                return flops, inversions, bit
            if bit.startswith("1'b"):
                raise ChainError(f"tied to {bit} after {flops} flops from the end")
            if bit not in driven_by:
                raise ChainError(f"net {bit} in {module.name} has no driver, {flops} flops from the end")
            master, name, pin = driven_by[bit]
            instance = f"{path}{name}"
            pins = self.pins_of(module, name)
            if SCAN_FLOP.match(master):
                if instance in self.visited:
                    raise ChainError(f"{instance} is already in chain {self.visited[instance]}")
                self.visited[instance] = self.chain
                flops += 1
                inversions += 1
                bit = single(pins.get("SI"), instance, "SI")
            elif BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                bit = single(pins.get("A"), instance, "A")
            elif master in self.modules:
                child = self.modules[master]
                inner_flops, inner_inversions, port_bit = self.trace(child, pin, f"{instance}/")
                flops += inner_flops
                inversions += inner_inversions
                port = port_bit.partition("[")[0]
                bits = dict(zip(child.port_bits(port), pins.get(port, [])))
                if port_bit not in bits:
                    raise ChainError(f"{instance} pin {port_bit} is unconnected")
                bit = bits[port_bit]
            else:
                raise ChainError(f"passes through {master} {instance}")
        raise ChainError("does not end")

    def pins_of(self, module, name):
        if module.name not in self.pins:
            self.pins[module.name] = {instance: pins for _, instance, pins in module.instances}
        return self.pins[module.name][name]


def single(bits, instance, pin):
    if not bits or len(bits) != 1:
        raise ChainError(f"{instance} pin {pin} is unconnected")
    return bits[0]


def count_flops(module, modules):
    total = 0
    for master, _, _ in module.instances:
        if SCAN_FLOP.match(master):
            total += 1
        elif master in modules:
            total += count_flops(modules[master], modules)
    return total


def write_bench_view(top, chains, cycles, out):
    lines = [f"localparam CHAINS = {len(chains)};", f"localparam CYCLES = {cycles};",
             "integer traced_length [0:CHAINS-1];", "integer traced_inversions [0:CHAINS-1];", "initial begin"]
    for chain, length, inversions in chains:
        lines.append(f"    traced_length[{chain}] = {length};")
        lines.append(f"    traced_inversions[{chain}] = {inversions};")
    lines.append("end")
    (out / "scan_chains.vh").write_text("\n".join(lines) + "\n")

    connections = []
    for name in top.port_order:
        direction, msb, lsb = top.ports[name]
        width = 1 if msb is None else abs(msb - lsb) + 1
        if name in CLOCKS:
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({{{width}{{1'b0}}}})")
        else:
            connections.append(f".{name}()")
    (out / "scan_dut.vh").write_text(f"{top.name} dut (\n    " + ",\n    ".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the bench's include files")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in top.ports:
            sys.exit(f"scan_chains: {args.top} has no port {port}")
    if "clk" not in top.ports:
        sys.exit(f"scan_chains: {args.top} has no port clk")
    for master, name, _ in top.instances:
        if master.startswith("rob_") and master not in modules:
            sys.exit(f"scan_chains: no netlist given for {master} {name}")

    tracer = Tracer(modules)
    problems = []
    chains = []
    print("chain  flops  inversions  from")
    for bit in reversed(top.port_bits("scan_out")):
        chain = int(bit[len("scan_out["):-1]) if "[" in bit else 0
        tracer.chain = chain
        try:
            length, inversions, start = tracer.trace(top, bit, "")
        except ChainError as error:
            problems.append(f"chain {chain} {error}")
            chains.append((chain, -1, -1))
            print(f"{chain:5}  {'-':>5}  {'-':>10}  broken")
            continue
        if start != f"scan_in[{chain}]":
            problems.append(f"chain {chain} starts at {start}")
        chains.append((chain, length, inversions))
        print(f"{chain:5}  {length:5}  {inversions:10}  {start}")

    total = count_flops(top, modules)
    traced = len(tracer.visited)
    if traced != total:
        problems.append(f"the chains hold {traced} of {total} scan flops")
    print(f"scan_chains: {len(chains)} chains hold {traced} of {total} scan flops")

    # The bench compares 64 bits or more behind the longest chain and looks for lengths up to 64 beyond it.
    longest = max([length for _, length, _ in chains] + [-(-total // max(len(chains), 1))])
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_bench_view(top, sorted(chains), longest + 128, out)

    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
