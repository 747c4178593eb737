import re
import sys

import pya


# DEF orientation as KLayout's rotation in quarter turns and mirror about the x axis
ORIENTS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
           "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


def block_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, is_block, size = words[1], False, None
                elif words[0] == "CLASS" and macro:
                    is_block = words[1].rstrip(";") == "BLOCK"
                elif words[0] == "SIZE" and macro:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if is_block and size:
                        sizes[macro] = size
                    macro = None
    return sizes


def block_placements(in_def, blocks):
    placed = []
    units = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(in_def) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.match(line)
            if match and match.group(2) in blocks:
                if units is None:
                    raise ValueError(f"{in_def}: components before UNITS")
                location = pya.DPoint(int(match.group(3)) / units, int(match.group(4)) / units)
                placed.append((match.group(2), location, match.group(5)))
    return placed


def stream(tech_file, design, in_def, lefs, gds_files, allow_empty, out):
    # The platform's .lyt names its LEF relative to the DEF's folder, and a DEF read from another
    # folder then loses its vias with a warning only. The LEFs are given here by full path instead.
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(in_def, options)
    top = layout.cell(design)
    if top is None:
        print(f"gds: {in_def} has no cell {design}")
        return 1

    # KLayout's DEF reader places a flipped block at its DEF location without the shift by its height, so
    # blocks are placed again here from the DEF, with the lower left corner of the placed outline there.
    blocks = block_sizes(lefs)
    placed = block_placements(in_def, blocks)
    for name in {master for master, _, _ in placed}:
        cell = layout.cell(name)
        if cell is None:
            print(f"gds: no cell {name} for its placements")
            return 1
        for instance in list(top.each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.delete()
    for master, location, orient in placed:
        width, height = blocks[master]
        rotation, mirror = ORIENTS[orient]
        unshifted = pya.DTrans(rotation, mirror, 0, 0) * pya.DBox(0, 0, width, height)
        shift = location - unshifted.p1
        top.insert(pya.DCellInstArray(layout.cell(master).cell_index(), pya.DTrans(rotation, mirror, shift)))
    print(f"gds: {len(placed)} blocks placed from the DEF")

    # cells from the LEF abstracts give way to their layouts; the DEF's own vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(layout.cell(design))

    errors = 0
    empty = re.compile(allow_empty) if allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and not (empty and empty.match(cell.name)):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1

    # a stream without routing vias is the symptom of LEFs that were not found
    for name, number in (("V2", 25), ("V3", 35), ("V4", 45)):
        layer = merged.find_layer(number, 0)
        shapes = 0
        if layer is not None:
            iterator = merged.top_cell().begin_shapes_rec(layer)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        print(f"gds: {shapes} shapes on {name}")
        if not shapes:
            errors += 1

    if errors:
        print(f"gds: {errors} errors, {out} not written")
        return 1
    merged.write(out)
    print(f"gds: {out} written, {len(list(merged.each_cell()))} cells")
    return 0


# tech, design, in_def, lefs, gds, allow_empty and out are set by klayout -rd
sys.exit(stream(tech, design, in_def, lefs.split(), gds.split(), allow_empty, out))  # noqa: F821
