#!/usr/bin/env python3
"""Check the integration views of every level and write their manifest."""

import argparse
import datetime
import hashlib
import pathlib
import re
import subprocess
import sys

CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
SRAM = "fakeram7_256x32"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_lef(path):
    lef = {"macro": None, "size": None, "pins": {}, "obstructions": set()}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                lef["macro"] = words[1]
            elif key == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
                lef["pins"][words[1]] = pin
            elif key == "USE" and pin is not None:
                pin["use"] = words[1].rstrip(";")
            elif key == "OBS":
                in_obstruction = True
            elif key == "LAYER":
                layer = words[1]
                if in_obstruction:
                    lef["obstructions"].add(layer)
            elif key == "RECT" and pin is not None and not in_obstruction:
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif key == "END" and len(words) > 1 and pin is not None:
                pin = None
            elif key == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    return lef


def edge_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    if y0 < 1e-3:
        return "south"
    if abs(y1 - height) < 1e-3:
        return "north"
    if x0 < 1e-3:
        return "west"
    if abs(x1 - width) < 1e-3:
        return "east"
    return "inside"


def check_lef(path, level, supply_layer, problems):
    lef = read_lef(path)
    if lef["macro"] != level or lef["size"] is None:
        problems.append(f"{path}: no macro {level} with a size")
        return set(), None
    width, height = lef["size"]
    edges = {}
    supplies = {}
    for name, pin in lef["pins"].items():
        if not pin["rects"]:
            problems.append(f"{path}: pin {name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = {rect[0] for rect in pin["rects"]}
            continue
        for rect in pin["rects"][:1]:
            key = (edge_of(rect, width, height), rect[0])
            edges[key] = edges.get(key, 0) + 1
            if key[0] == "inside":
                problems.append(f"{path}: pin {name} is off the outline's edges")
    for supply in ("VDD", "VSS"):
        if supplies.get(supply) != {supply_layer}:
            problems.append(f"{path}: supply pin {supply} on {sorted(supplies.get(supply, []))}, not {supply_layer}")
    top_index = int(supply_layer[1:])
    routing = {f"M{index}" for index in range(1, top_index + 1)}
    blocked = {layer for layer in lef["obstructions"] if re.fullmatch(r"M\d", layer)}
    if not routing <= blocked:
        problems.append(f"{path}: routing layers {sorted(routing - blocked)} are not blocked")
    signal = sum(edges.values())
    pins = ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(edges.items()))
    print(f"views: {path} {width:.3f} x {height:.3f} um, {signal} signal pins ({pins}), "
          f"VDD and VSS on {supply_layer}, blocked {', '.join(sorted(blocked, key=lambda name: int(name[1:])))}")
    return set(lef["pins"]), lef["size"]


def check_liberty(path, level, corner, lef_pins, problems):
    text = pathlib.Path(path).read_text()
    library = re.search(rf"^library \({level}_{corner}\)", text, re.M)
    if not library or not re.search(rf"^\s*cell \(\"?{level}\"?\)", text, re.M):
        problems.append(f"{path}: no library {level}_{corner} with cell {level}")
        return
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature or (float(voltage[1]), float(temperature[1])) != CORNERS[corner]:
        problems.append(f"{path}: operating point is not that of {corner.upper()} {CORNERS[corner]}")
    pins = set(re.findall(r'\bpin\("([^"]+)"\)', text))
    if lef_pins and pins != lef_pins:
        missing = sorted(lef_pins - pins)[:5] + sorted(pins - lef_pins)[:5]
        problems.append(f"{path}: pins differ from the LEF ({', '.join(missing)})")
    arcs = text.count("timing()")
    print(f"views: {path} {voltage[1]} V {temperature[1]} C, {len(pins)} pins, {arcs} timing groups")


def check_gds(path, level, partitions, outline, problems):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        problems.append(f"{path}: top cells {tops}, not {level}")
        return
    top = layout.cell(level)
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    for partition, count in partitions.items():
        cell = layout.cell(partition)
        if placed.get(partition, 0) != count:
            problems.append(f"{path}: {placed.get(partition, 0)} instances of {partition}, not {count}")
        elif cell.is_empty() or cell.bbox().empty():
            problems.append(f"{path}: {partition} has no layout")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != SRAM)
    if empty:
        problems.append(f"{path}: cells without layout: {', '.join(empty[:5])}")
    merged = ", ".join(f"{count} x {name}" for name, count in partitions.items()) or "no partitions"
    box = top.dbbox()
    print(f"views: {path} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, {merged}")

    # shapes past the LEF outline, which the chip's spacing must allow for
    if outline:
        width, height = outline
        for edge in ("west", "south", "east", "north"):
            distance = edge_distance(box, edge, width, height)
            if distance > 1e-4:
                layers = [str(layout.get_info(index)) for index in layout.layer_indexes()
                          if not top.dbbox_per_layer(index).empty()
                          and edge_distance(top.dbbox_per_layer(index), edge, width, height) > distance - 1e-4]
                print(f"views: {path} reaches {distance * 1000:.0f} nm past the {edge} edge of the outline "
                      f"(GDS layer {', '.join(sorted(layers))})")


def edge_distance(box, edge, width, height):
    return {"west": -box.left, "south": -box.bottom, "east": box.right - width, "north": box.top - height}[edge]


def last_change(commit, path):
    result = subprocess.run(["git", "log", "-1", "--format=%h", commit, "--", path], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def same_extraction(first, second):
    with open(first) as one, open(second) as other:
        for line, twin in zip(one, other):
            if line != twin and not (line.startswith("*DATE") and twin.startswith("*DATE")):
                return False
        return one.read(1) == other.read(1)


def check_text(path, pattern, what, problems):
    with open(path, errors="replace") as handle:
        head = handle.read(1 << 16)
    if not re.search(pattern, head, re.M):
        problems.append(f"{path}: no {what} in its first 64 kB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", default="")
    parser.add_argument("--level", action="append", default=[], help="LEVEL:BUILD_DIR:SUPPLY_LAYER")
    parser.add_argument("--run", action="append", default=[], help="LEVEL:RUN:COMMIT:SHA256 of 6_final.def")
    parser.add_argument("--commands", nargs="+", default=[])
    parser.add_argument("--views", nargs="+", required=True)
    args = parser.parse_args()
    problems = []

    views = [pathlib.Path(view) for view in args.views]
    for view in views:
        if not view.exists():
            problems.append(f"view {view} is missing")
        elif view.stat().st_size == 0:
            problems.append(f"view {view} is empty")
    if problems:
        for problem in problems:
            print(f"views: FAIL {problem}")
        sys.exit(1)

    commands = {}
    for path in args.commands:
        for line in pathlib.Path(path).read_text().splitlines():
            view, _, command = line.partition("\t")
            commands[view] = command
    for view in views:
        if str(view) not in commands:
            problems.append(f"view {view} has no recorded command")

    # databases and their runs
    runs = {}
    for entry in args.run:
        level, run, commit, digest = entry.split(":")
        runs[(level, digest)] = (run, commit)
    levels = {}
    for entry in args.level:
        level, build, supply_layer = entry.split(":")
        # A database is named by the DEF written from it, whose sha256 repeats where the database's own does not.
        database = pathlib.Path(build) / "6_final.odb"
        digest = sha256(pathlib.Path(build) / "6_final.def")
        run, commit = runs.get((level, digest), ("not in the table of mk/views.mk", "unknown"))
        levels[level] = {"build": build, "supply": supply_layer, "database": database, "sha256": digest,
                         "run": run, "commit": commit}

    # content of each view
    partitions = {"rob_top": {"rob_slice": 8}, "rob_slice": {}}
    for level, info in levels.items():
        folder = [view.parent for view in views if view.parent.name == level][0]
        lef_pins, outline = check_lef(folder / f"{level}.lef", level, info["supply"], problems)
        for corner in CORNERS:
            check_liberty(folder / f"{level}_{corner}.lib", level, corner, lef_pins, problems)
        check_gds(folder / f"{level}.gds", level, partitions.get(level, {}), outline, problems)
        check_text(folder / f"{level}.v", rf"^module {level}\b", f"module {level}", problems)
        for corner in ("ss", "ff"):
            check_text(folder / f"{level}_{corner}.spef", rf'^\*DESIGN "{level}"', f"design {level}", problems)

    if problems:
        for problem in problems:
            print(f"views: FAIL {problem}")
        sys.exit(1)

    # manifest
    top_build = pathlib.Path(levels["rob_top"]["build"])
    same_rc = same_extraction(top_build / "6_final_ss.spef", top_build / "6_final_ff.spef")
    lines = ["Views of rob_top and rob_slice", "=" * 30, ""]
    when = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines += [f"Written by ``make views`` at {when}, on a working tree whose HEAD was {args.commit or 'unknown'}.", ""]
    lines += [".. list-table:: Databases", "   :header-rows: 1", "",
              "   * - Level", "     - Database", "     - sha256 of its DEF", "     - Run", "     - Commit of the run"]
    for level, info in levels.items():
        lines += [f"   * - ``{level}``", f"     - ``{info['database']}``", f"     - ``{info['sha256']}``",
                  f"     - ``{info['run']}``", f"     - {info['commit']}"]
    lines += ["", "Notes", "-----", "",
              f"* The SRAM macro ``{SRAM}`` has a typical-only Liberty model (TT, 0.7 V, 25 C). The SS and FF "
              "Liberty views of both levels take its arcs at that point, with the slice's doubled macro derate, "
              "so their figures for paths through the macros are estimates.",
              "* The Liberty views are written from ``model_func.sdc`` of each level, which is the functional "
              "SDC without ``set_driving_cell`` and without the case analysis on ``scan_en``.",
              "* No TT extraction exists. The TT views of ``rob_top`` were timed on ``6_final_ss.spef``, because "
              "the kit has one set of extraction rules. "
              + ("The SS and FF files of the top differ only in their date line. " if same_rc else
                 "Note that the SS and FF files of the top differ in more than their date line. ")
              + "``rob_slice`` extracts its own wires in every session (``flow/abstract.tcl``).",
              "* The SDC views, one a mode and corner, are written by ``scripts/view_sdc.tcl`` from the "
              "constraints that the signoff runs read, with each port budget given as a number against the level's "
              "final tree at that corner. Each was read alone on the level's netlist view with no error and no "
              "unconstrained endpoint (``scripts/check_view_sdc.tcl``)."]
    for level, info in levels.items():
        for mode in ("func", "shift"):
            source = f"constraints/{level}_{mode}.sdc"
            at_run = last_change(info["commit"], source) if info["commit"] != "unknown" else ""
            at_head = last_change("HEAD", source)
            if at_run and at_head and at_run != at_head:
                lines.append(f"* ``{source}`` was last changed in {at_head}, after the run ``{info['run']}`` "
                             f"({info['commit']}), so the level was closed on an earlier version of it.")
    lines.append("")
    lines += [".. list-table:: Files", "   :header-rows: 1", "",
              "   * - File", "     - Bytes", "     - sha256", "     - Written by", "     - Database"]
    root = pathlib.Path(args.out).parent
    for view in views:
        level = view.parent.name
        info = levels[level]
        if view.suffix == ".sdc" and view.name != "model_func.sdc":
            source = f"``{info['run']}`` and the working tree's constraints"
        elif level == "rob_top" and view.suffix == ".lib":
            source = f"``{info['run']}`` on ``{levels['rob_slice']['run']}``"
        else:
            source = f"``{info['run']}``"
        lines += [f"   * - ``{view.relative_to(root)}``", f"     - {view.stat().st_size}",
                  f"     - ``{sha256(view)}``", f"     - ``{commands.get(str(view), '')}``", f"     - {source}"]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"views: {len(views)} views checked, manifest {args.out}")


if __name__ == "__main__":
    main()
