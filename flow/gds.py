"""Stream a routed DEF to GDS with the standard cells' layouts.

Usage: python3 flow/gds.py DESIGN.def DESIGN.gds
"""

import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = ["lef/fakeram_256x64.lef", "lef/fakeregfile_128x64.lef"]
CELL_GDS = [f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

# The SRAMs come as abstracts only and stay empty cells in the GDS.
EMPTY_ALLOWED = re.compile(r"fake.*")


def main(def_path, gds_path):
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths in the technology file count from the DEF's folder, so they
    # are given here in full.
    config.lef_files = [os.path.join(PLATFORM, name) for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]

    cell_layouts = []
    for name in CELL_GDS:
        library = db.Layout()
        library.read(os.path.join(PLATFORM, name))
        cell_layouts.append(library)
    config.macro_layouts = cell_layouts
    # never draw a cell from its LEF: standard cells come from their GDS and
    # the SRAMs stay empty
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    used = set()
    for instance in top.each_inst():
        used.add(instance.cell_index)
    missing = []
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.bbox().empty() or not any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            if not EMPTY_ALLOWED.fullmatch(cell.name):
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    layout.write(gds_path)
    print(f"gds: {top.name}, {len(used)} cell kinds, {sum(1 for _ in top.each_inst())} instances, written to {gds_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
