"""Write the design description of the metal ECO from the base one.

Usage: python3 eco/design.py design.json SOURCE_DIR METAL_REVISION > OUT.json

RTL and testbench files are taken from the patched copies in SOURCE_DIR, and
every bench run expects the given metal revision.
"""

import json
import sys


def main(design_path, source, revision):
    with open(design_path) as file:
        design = json.load(file)

    def moved(path):
        return f"{source}/{path}" if path.split("/")[0] in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["plusargs"] = [f"{plusargs} +metal_revision={revision}" for plusargs in bench["plusargs"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
