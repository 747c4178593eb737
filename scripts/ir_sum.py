#!/usr/bin/env python3
"""Static IR drop of the top and the slice added rail by rail, from the reports of whole signoff runs."""

import argparse
import json
import re
import sys

LIMIT_PCT = 2.5


def level_drops(path):
    """{rail: percent} from the ir check of one report, and the check's own worst figure."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"ir_sum: FAIL cannot read {path}: {error}")
    name = report.get("name", "?")
    if report.get("early"):
        raise SystemExit(f"ir_sum: FAIL {path} is an early run of {name}, not a whole one")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise SystemExit(f"ir_sum: FAIL {path}: the ir check of {name} did not run")
    rails = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not value:
            raise SystemExit(f"ir_sum: FAIL {path}: no drop in the item {item.get('name')}: {item.get('text')!r}")
        rails[match.group(1)] = float(value.group(1))
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not rails or figure is None:
        raise SystemExit(f"ir_sum: FAIL {path}: the ir check of {name} has no drop figure")
    if abs(max(rails.values()) - figure) > 1e-3 * max(1.0, figure):
        raise SystemExit(f"ir_sum: FAIL {path}: worst rail {max(rails.values())} % differs from ir_drop_pct {figure} %")
    return name, rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of the top's run")
    parser.add_argument("--slice", required=True, help="report.json of the slice's run")
    args = parser.parse_args()

    levels = [level_drops(args.top), level_drops(args.slice)]
    rails = sorted(set().union(*(drops for _, drops in levels)))
    failed = False
    print(f"{'rail':8} " + " ".join(f"{name:>12}" for name, _ in levels) + f" {'sum':>8} {'limit':>6}")
    for rail in rails:
        values = [drops.get(rail) for _, drops in levels]
        if None in values:
            missing = [name for (name, _), value in zip(levels, values) if value is None]
            print(f"FAIL {rail}: no drop at {', '.join(missing)}")
            failed = True
            continue
        total = sum(values)
        print(f"{rail:8} " + " ".join(f"{value:11.3f}%" for value in values) + f" {total:7.3f}% {LIMIT_PCT:5.1f}%")
        if total > LIMIT_PCT:
            print(f"FAIL {rail}: {total:.3f} % over both levels, above {LIMIT_PCT} %")
            failed = True
    print(f"ir_sum: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
