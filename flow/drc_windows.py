"""Map of the DRC windows that sign-off's deck ran on, over several draws.

Usage: $PYTHON_EXE flow/drc_windows.py DIE_WIDTH DIE_HEIGHT PNG OUT_DIR...

Each OUT_DIR is the --out folder of a `signoff run --only drc` draw. The
deck cuts the die into a grid of windows of about 10 um and runs on the
cut copies in OUT_DIR/drc/window*.gds. A cut copy keeps whole shapes
that cross its window, so long wires reach beyond it; a window is placed
in the grid by the centre of the bounding box of its via layers, whose
shapes are short, else by the majority of its other layers' centres.
Prints the count of windows run, per draw and in all, a text map (one
character a window, north at the top; '#' run in some draw, '.' never),
and writes the map as a picture.
"""

import collections
import glob
import math
import re
import struct
import sys
import zlib

import klayout.db as db

BOUNDARY_LAYER = (235, 0)
VIA_LAYERS = {(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)}


def window_cell(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = collections.Counter()
    vias = db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        if (info.layer, info.datatype) in VIA_LAYERS:
            vias += box
        x = (box.left + box.right) / 2 * layout.dbu
        y = (box.bottom + box.top) / 2 * layout.dbu
        column = min(columns - 1, int(x / (width / columns)))
        row = min(rows - 1, int(y / (height / rows)))
        votes[(column, row)] += 1
    if not votes:
        raise SystemExit(f"{path}: no shapes to place the window by")
    if not vias.empty():
        x = (vias.left + vias.right) / 2 * layout.dbu
        y = (vias.bottom + vias.top) / 2 * layout.dbu
        return (min(columns - 1, int(x / (width / columns))), min(rows - 1, int(y / (height / rows))))
    return votes.most_common(1)[0][0]


def write_png(path, grid, columns, rows, scale=12):
    colours = {True: (40, 140, 60), False: (220, 220, 220)}
    lines = []
    for pixel_row in range(rows * scale):
        row = rows - 1 - pixel_row // scale
        line = bytearray([0])
        for pixel_column in range(columns * scale):
            column = pixel_column // scale
            edge = pixel_row % scale == 0 or pixel_column % scale == 0
            line += bytes((90, 90, 90) if edge else colours[(column, row) in grid])
        lines.append(bytes(line))
    raw = zlib.compress(b"".join(lines), 9)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", raw) + chunk(b"IEND", b""))


def main(width, height, png, folders):
    width = float(width)
    height = float(height)
    columns = math.ceil(width / 10)
    rows = math.ceil(height / 10)
    covered = set()
    for folder in folders:
        paths = glob.glob(f"{folder}/drc/window*.gds")
        if not paths:
            raise SystemExit(f"{folder}: no window files")
        cells = {window_cell(path, width, height, columns, rows) for path in paths}
        if len(cells) != len(paths):
            raise SystemExit(f"{folder}: {len(paths)} windows fall in {len(cells)} grid places")
        print(f"{folder}: {len(cells)} windows")
        covered |= cells
    print(f"all draws: {len(covered)} of {columns * rows} windows ({columns} x {rows})")
    for row in reversed(range(rows)):
        print("".join("#" if (column, row) in covered else "." for column in range(columns)))
    write_png(png, covered, columns, rows)


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
