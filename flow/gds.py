import re
import sys

import pya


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
