#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

RULES = [
    (re.compile(r"^(DHL|DLL)x"), "latch"),
    (re.compile(r"^FAx"), "full adder"),
    (re.compile(r"^MAJ"), "majority"),
    (re.compile(r"xp\d+_ASAP7"), "drive below x1"),
]


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_macros(path):
    return set(re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M))


def liberty_cells(path):
    return set(re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", read_text(path), re.M))


def reason_for(cell):
    if PHYSICAL.match(cell):
        return None
    for pattern, reason in RULES:
        if pattern.search(cell):
            return reason
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lef_dir = args.platform / "lef"
    lib_dir = args.platform / "lib" / "NLDM"
    cells = set()
    for tag, flavor in FLAVORS.items():
        lefs = sorted(lef_dir.glob(f"asap7sc7p5t_28_{tag}_1x_*.lef"))
        if len(lefs) != 1:
            sys.exit(f"cell_list: expected one {flavor} LEF in {lef_dir}, found {len(lefs)}")
        macros = lef_macros(lefs[0])

        # every logic cell needs a view at each corner
        for corner in ("SS", "TT", "FF"):
            timed = set()
            for group in LIBERTY_GROUPS:
                libs = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*"))
                if not libs:
                    sys.exit(f"cell_list: no {group} {flavor} {corner} Liberty in {lib_dir}")
                for lib in libs:
                    timed |= liberty_cells(lib)
            missing = sorted(c for c in macros - timed if not PHYSICAL.match(c))
            if missing:
                sys.exit(f"cell_list: {flavor} {corner} has no Liberty for {' '.join(missing)}")
        cells |= macros

    allowed = sorted(c for c in cells if reason_for(c) is None)
    banned = sorted((c, reason_for(c)) for c in cells if reason_for(c) is not None)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "allowed.txt").write_text("".join(f"{c}\n" for c in allowed))
    (args.out / "banned.txt").write_text("".join(f"{c}\t{r}\n" for c, r in banned))

    by_reason = {}
    for _, reason in banned:
        by_reason[reason] = by_reason.get(reason, 0) + 1
    summary = ", ".join(f"{n} {r}" for r, n in sorted(by_reason.items()))
    print(f"cell_list: {len(allowed)} cells kept, {len(banned)} removed ({summary})")


if __name__ == "__main__":
    main()
