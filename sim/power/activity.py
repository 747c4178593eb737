#!/usr/bin/env python3
"""Toggle counts of every design bit in the workload and idle windows of a bench VCD."""

import argparse
import re
import sys

WINDOWS = ("workload", "idle")


def read_windows(log_path):
    figures = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) (-?\d+)\s*$", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    windows = {}
    for name in WINDOWS:
        start, end = figures.get(f"{name}_start_ns"), figures.get(f"{name}_end_ns")
        if start is None or end is None:
            sys.exit(f"activity: FAIL no {name} window in {log_path}")
        if end <= start:
            sys.exit(f"activity: FAIL empty {name} window {start} to {end} ns")
        windows[name] = (start, end)
    return windows


def read_header(vcd, scope):
    """Map each identifier code to its bits: (name, msb, lsb) for every variable under scope."""
    path = []
    bits = {}
    timescale = None
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(vcd).strip()
            timescale = text.replace("$end", "").strip()
        elif words[0] == "$var":
            dotted = ".".join(path)
            if not (dotted == scope or dotted.startswith(scope + ".")):
                continue
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            if kind == "real":
                continue
            prefix = dotted[len(scope) + 1:]
            full = f"{prefix}.{name}" if prefix else name
            msb = lsb = None
            if len(words) > 6 and words[5].startswith("["):
                match = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                msb = int(match.group(1))
                lsb = int(match.group(2)) if match.group(2) is not None else msb
            elif width > 1:
                msb, lsb = width - 1, 0
            bits.setdefault(code, []).append((full, width, msb, lsb))
        elif words[0] == "$enddefinitions":
            break
    if timescale not in ("1ps", "1 ps"):
        sys.exit(f"activity: FAIL timescale {timescale!r}, expected 1ps")
    return bits


def count(vcd, bits, windows):
    """Toggles between 0 and 1 of each bit of each code inside each window (ns)."""
    limits = {name: (start * 1000, end * 1000) for name, (start, end) in windows.items()}
    widths = {code: max(entry[1] for entry in entries) for code, entries in bits.items()}
    values = {}
    toggles = {name: {} for name in windows}
    now = 0
    active = []
    for line in vcd:
        head = line[0] if line else ""
        if head == "#":
            now = int(line[1:])
            active = [name for name, (start, end) in limits.items() if start <= now < end]
            continue
        if head in "01xzXZ":
            value, code = line[0], line[1:].strip()
        elif head == "b":
            value, code = line[1:].split()
        else:
            continue
        if code not in widths:
            continue
        value = value.rjust(widths[code], "0" if value[0] in "01" else value[0])
        old = values.get(code)
        values[code] = value
        if old is None or not active:
            continue
        changed = [index for index, (a, b) in enumerate(zip(old, value)) if a != b and a in "01" and b in "01"]
        if not changed:
            continue
        for name in active:
            counts = toggles[name].setdefault(code, {})
            for index in changed:
                counts[index] = counts.get(index, 0) + 1
    if now * 1e-3 < max(end for _, end in windows.values()):
        sys.exit(f"activity: FAIL the VCD ends at {now * 1e-3:.0f} ns, before the windows do")
    return toggles


def bit_names(full, width, msb, lsb):
    """(string index, name) of each bit, the string holding the MSB first."""
    if msb is None:
        return [(0, full)]
    step = -1 if msb >= lsb else 1
    return [(index, f"{full}[{msb + step * index}]") for index in range(width)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--log", required=True, help="bench log with the FIGURE lines of the windows")
    parser.add_argument("--scope", default="rob_power_tb.tb.dut")
    parser.add_argument("--out", required=True, help="folder for workload.tsv and idle.tsv")
    args = parser.parse_args()

    windows = read_windows(args.log)
    with open(args.vcd) as vcd:
        bits = read_header(vcd, args.scope)
        if not bits:
            sys.exit(f"activity: FAIL no variable under {args.scope}")
        toggles = count(vcd, bits, windows)

    for name, (start, end) in windows.items():
        rows = 0
        with open(f"{args.out}/{name}.tsv", "w") as out:
            out.write(f"# window {name} {start} {end}\n")
            for code, entries in bits.items():
                counts = toggles[name].get(code, {})
                for full, width, msb, lsb in entries:
                    for index, bit in bit_names(full, width, msb, lsb):
                        out.write(f"{bit}\t{counts.get(index, 0)}\n")
                        rows += 1
        print(f"activity: {name} {start} to {end} ns, {rows} bits")


if __name__ == "__main__":
    main()
