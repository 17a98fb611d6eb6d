"""Read the hand-off GDS back and hold it to the final layout and the abstract.

Usage: python3 checks/handoff_gds.py HANDOFF.gds FINAL.gds ABSTRACT.lef
"""

import filecmp
import re
import sys

import klayout.db as db


def main(gds_path, final_path, lef_path):
    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failures += 0 if ok else 1

    same = filecmp.cmp(gds_path, final_path, shallow=False)
    verdict("gds copy", same, f"{gds_path} {'equals' if same else 'differs from'} {final_path}")

    with open(lef_path) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not macro or not size:
        sys.exit(f"FAIL gds outline: no MACRO or SIZE in {lef_path}")

    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    verdict("gds top cell", tops == [macro.group(1)], f"top cells {tops}, abstract {macro.group(1)}")

    box = layout.top_cells()[0].dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    fits = abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and abs(box.width() - width) < 1e-6 and abs(box.height() - height) < 1e-6
    verdict("gds outline", fits, f"{box.width():.3f} by {box.height():.3f} um from the origin, abstract {width:.3f} by {height:.3f}")

    print(f"hand-off GDS: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
