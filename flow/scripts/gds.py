"""Streams the finished layout to GDS: the DEF's wires and vias by the
platform's layer map, with every standard cell as an instance of its layout
from the kit."""
import fnmatch
import os
import sys

import klayout.db as db


def main():
    settings = {name: os.environ[name] for name in
                ("KLAYOUT_TECH_FILE", "GDS_LEF_FILES", "GDS_CELL_FILES", "GDS_EMPTY_CELLS", "DESIGN_NAME")}
    results = os.environ["RESULTS_DIR"]
    def_file = os.path.join(results, "6_final.def")
    gds_file = os.path.join(results, "6_final.gds")

    # LAYOUT FROM DEF
    # The technology file names its LEF relative to the DEF's folder, and a
    # LEF that is not found only costs a warning and the vias, so every LEF is
    # given here by its full path.
    technology = db.Technology()
    technology.load(settings["KLAYOUT_TECH_FILE"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = settings["GDS_LEF_FILES"].split()
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None or top.name != settings["DESIGN_NAME"]:
        sys.exit(f"gds: {def_file} gives no top cell {settings['DESIGN_NAME']}")

    # CELL LAYOUTS
    # Each cell that the DEF places takes the kit's layout in place of its
    # LEF abstract. Macros with no layout stay empty, as black boxes.
    kit = db.Layout()
    for name in settings["GDS_CELL_FILES"].split():
        kit.read(name)
    kit_cells = {cell.name: cell for cell in kit.each_cell()}
    empty_patterns = settings["GDS_EMPTY_CELLS"].split()
    macros = set()
    for name in settings["GDS_LEF_FILES"].split():
        with open(name) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.name not in macros:
            continue
        cell.clear()
        source = kit_cells.get(cell.name)
        if source is not None:
            cell.copy_tree(source)
            replaced += 1
        elif not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in empty_patterns):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    # STREAM
    # Without time stamps in its records, the same layout always gives the
    # same file, so a GDS can be compared with an earlier build by its digest.
    stream = db.SaveLayoutOptions()
    stream.format = "GDS2"
    stream.gds2_write_timestamps = False
    layout.write(gds_file, stream)
    print(f"gds: {gds_file}, {replaced} cell layouts from the kit, top cell {top.name}")


if __name__ == "__main__":
    main()
