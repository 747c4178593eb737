#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
    "parameter", "localparam", "genvar", "integer", "always", "initial", "function",
    "task", "generate", "endgenerate", "defparam", "logic",
}
INSTANCE = re.compile(
    r"^([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(",
    re.S,
)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def modules(text):
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        yield match.group(1).lstrip("\\"), match.group(2)


def instances(body):
    # drop the header up to the end of the port list
    header_end = body.find(";")
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            yield match.group(1), match.group(2).lstrip("\\")


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if "." in name else "(top)"


def report(name, cells, allowed, banned, avoid, max_slvt):
    logic = Counter()
    macros = Counter()
    flops_by_unit = Counter()
    problems = []
    for cell, inst in cells:
        kit = KIT_CELL.match(cell)
        if not kit:
            macros[cell] += 1
            continue
        if PHYSICAL.match(cell):
            continue
        logic[cell] += 1
        if cell.startswith(("DFF", "SDF")):
            flops_by_unit[unit_of(inst)] += 1

    total = sum(logic.values())
    buffers = sum(n for c, n in logic.items() if c.startswith("BUFx"))
    flops = sum(n for c, n in logic.items() if c.startswith(("DFF", "SDF")))
    gates = sum(n for c, n in logic.items() if c.startswith("ICG"))
    slvt = sum(n for c, n in logic.items() if KIT_CELL.match(c).group(2) == "SL")
    share = 100.0 * slvt / total if total else 0.0

    print(f"level {name}")
    print(f"  cells            {total}")
    print(f"  without buffers  {total - buffers}")
    print(f"  buffers          {buffers}")
    print(f"  flops            {flops}")
    print(f"  clock gates      {gates}")
    for macro, count in sorted(macros.items()):
        print(f"  macro {macro}  {count}")
    for vt in ("R", "L", "SL"):
        count = sum(n for c, n in logic.items() if KIT_CELL.match(c).group(2) == vt)
        pct = 100.0 * count / total if total else 0.0
        print(f"  {vt + 'VT':<5}            {count} ({pct:.1f}%)")
    if len(flops_by_unit) > 1:
        print("  flops by unit")
        for unit, count in sorted(flops_by_unit.items()):
            print(f"    {unit:<24} {count}")

    for cell, count in sorted(logic.items()):
        if cell in banned:
            problems.append(f"{count} x {cell} (banned by the cell list: {banned[cell]})")
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in avoid):
            problems.append(f"{count} x {cell} (avoided by the flow)")
        elif cell not in allowed:
            problems.append(f"{count} x {cell} (not in the cell list)")
    if share > max_slvt:
        problems.append(f"SLVT share {share:.1f}% is over {max_slvt:g}%")
    for problem in problems:
        print(f"  FAIL {problem}")
    print(f"  {'FAIL' if problems else 'PASS'} {name}: {len(problems)} problem(s), SLVT {share:.1f}%")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--cells", required=True, type=Path, help="folder of the cell list")
    parser.add_argument("--avoid", action="append", default=[], help="cell pattern the flow avoids")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of instances")
    args = parser.parse_args()

    try:
        allowed = set(args.cells.joinpath("allowed.txt").read_text().split())
        banned = dict(
            line.split("\t", 1) for line in args.cells.joinpath("banned.txt").read_text().splitlines() if line
        )
        text = strip_comments(args.netlist.read_text())
    except OSError as error:
        print(f"cell_report: {error}", file=sys.stderr)
        return 2
    if not allowed or not banned:
        print(f"cell_report: the cell list in {args.cells} is empty", file=sys.stderr)
        return 2

    found = [(name, list(instances(body))) for name, body in modules(text)]
    found = [(name, cells) for name, cells in found if cells]
    if not found:
        print(f"cell_report: no module with instances in {args.netlist}", file=sys.stderr)
        return 2

    passed = [report(name, cells, allowed, banned, args.avoid, args.max_slvt) for name, cells in found]
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
