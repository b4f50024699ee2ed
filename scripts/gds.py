# ==============================================================================
# gds.py : final DEF and cell layouts merged to GDS
# ==============================================================================

import os
import re
import sys

import pya


def fail(message):
    print(f"[ERROR] gds: {message}")
    sys.exit(1)


def read_def(def_path, lef_paths):
    tech = pya.Technology()
    tech.load(os.environ["KLAYOUT_TECH"])
    options = tech.load_layout_options
    # The .lyt names its LEF relative to the DEF's folder. Absolute paths keep
    # the vias wherever the DEF is written.
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_path, options)
    return layout


def main(def_path, gds_path):
    design = os.environ["DESIGN_NAME"]
    lef_paths = [os.path.abspath(path) for path in
                 [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()]
    gds_paths = os.environ["GDS_FILES"].split()
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
    for path in lef_paths + gds_paths + [def_path]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    layout = read_def(def_path, lef_paths)
    if not layout.has_cell(design):
        fail(f"{def_path} has no cell {design}")
    top = layout.cell(design)

    # Routed vias become cells named VIA_*; with none, the LEFs were not read
    vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    if not vias:
        fail("the DEF gave no via cells, so its LEFs were not found")
    print(f"[INFO] {len(vias)} via cells from the DEF")

    # The LEF abstracts are cleared and the kit's layouts read in their place
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_paths:
        print(f"[INFO] reading {path}")
        layout.read(path)

    # Only the top's tree is kept
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allow_empty.match(cell.name):
                print(f"[WARNING] {cell.name} has no layout and stays an empty cell")
            else:
                print(f"[ERROR] {cell.name} has no layout in {' '.join(gds_paths)}")
                errors += 1
        elif cell.name != design and cell.parent_cells() == 0:
            print(f"[ERROR] orphan cell {cell.name}")
            errors += 1
    if errors:
        fail(f"{errors} cells are wrong")

    # No write time in the library and structure headers, so that the same
    # block gives the same file and its checksum can be compared across builds
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    merged.write(gds_path, save)
    print(f"[INFO] wrote {gds_path}: {merged.cells()} cells")


main(def_file, gds_file)  # noqa: F821, both set by klayout -rd
