"""Write the V0 cuts of the kit's standard cells as a Tcl dict for the ECO stage.

Usage: python3 flow/cell_v0.py CELL_V0.tcl
"""

import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_GDS = [f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
V0_LAYER = (18, 0)


def main(out_path):
    lines = []
    for name in CELL_GDS:
        layout = db.Layout()
        layout.read(os.path.join(PLATFORM, name))
        layer = layout.find_layer(*V0_LAYER)
        if layer is None:
            sys.exit(f"cell_v0: {name} has no V0 layer")
        # The LEF counts in nm, and every cut of the kit lies on that grid.
        scale = round(0.001 / layout.dbu)
        for cell in layout.each_cell():
            boxes = set()
            for shape in cell.begin_shapes_rec(layer):
                box = shape.shape().bbox().transformed(shape.trans())
                corners = (box.left, box.bottom, box.right, box.top)
                if any(value % scale for value in corners):
                    sys.exit(f"cell_v0: a V0 of {cell.name} is off the 1 nm grid")
                boxes.add(tuple(value // scale for value in corners))
            if boxes:
                cuts = " ".join("{%d %d %d %d}" % box for box in sorted(boxes))
                lines.append(f"dict set cell_v0 {cell.name} {{{cuts}}}")
    if not lines:
        sys.exit("cell_v0: no V0 in the kit's cells")
    with open(out_path, "w") as out:
        out.write("# V0 cuts of each standard cell in nm from its origin, written by flow/cell_v0.py\n")
        out.write("set cell_v0 {}\n")
        out.write("\n".join(lines) + "\n")
    print(f"cell_v0: {len(lines)} cells written to {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
