#!/usr/bin/env python3
import argparse
import json
import re
import sys

CORNER_ORDER = {"SS": 0, "TT": 1, "FF": 2}
FROZEN_FIGURES = [
    ("cells_added", "cells added"),
    ("cells_removed", "cells removed"),
    ("cells_resized", "cells resized"),
    ("cells_moved", "cells moved"),
    ("nets_rerouted", "nets rerouted"),
]

missing = []


def load(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_release: {path}: {error}")


def figure(report, key, label):
    value = report["figures"].get(key)
    if value is None:
        missing.append(f"{label}: no figure {key}")
    return value


def rail_drops(report, label):
    # the worst drop of each rail stands only in the IR check's item text
    drops = {}
    check = report["checks"].get("ir", {})
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item["name"])
        if not match:
            continue
        value = re.match(r"([0-9.]+) %", item["text"])
        if value is None:
            missing.append(f"{label}: unread IR item {item['name']}: {item['text']}")
            continue
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        missing.append(f"{label}: no IR drop items")
    return drops


# Repair names each hold buffer hold<N>, and no other cell has that name.
def hold_buffers(def_path, label):
    count = 0
    inside = False
    try:
        with open(def_path) as file:
            for line in file:
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and re.match(r"\s*- hold\d+ ", line):
                    count += 1
    except OSError as error:
        missing.append(f"{label}: {error}")
        return None
    if not inside:
        missing.append(f"{label}: {def_path} has no COMPONENTS section")
        return None
    return count


def slack_keys(*reports):
    keys = set()
    for report in reports:
        for key in report["figures"]:
            match = re.match(r"(setup|hold)_slack_([a-z]+)_([A-Z]+)_ns$", key)
            if match:
                keys.add(match.groups())
    return sorted(keys, key=lambda k: (k[1], k[0] != "setup", CORNER_ORDER.get(k[2], 9), k[2]))


def text(value, digits):
    if value is None:
        return "missing"
    if isinstance(value, str):
        return value
    return f"{value:,.{digits}f}"


def change(before, after, digits):
    if before is None or after is None:
        return ""
    return f"{after - before:+,.{digits}f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


parser = argparse.ArgumentParser(description="Figures of a layout against release 1.0's, as RST tables.")
parser.add_argument("before", help="release 1.0's sign-off report.json")
parser.add_argument("after", help="the new layout's sign-off report.json")
parser.add_argument("--frozen", help="report.json with the frozen check (default: after)")
parser.add_argument("--before-def", default="build/boaster_fmc/release_1.0/boaster_fmc.def")
parser.add_argument("--after-def", default="build/boaster_fmc/final/boaster_fmc.def")
parser.add_argument("--names", default="release 1.0,release 1.1", help="column names, before and after")
arguments = parser.parse_args()

before = load(arguments.before)
after = load(arguments.after)
frozen = load(arguments.frozen) if arguments.frozen else after
before_name, after_name = arguments.names.split(",")

# changes against release 1.0's layout, from the frozen check
frozen_check = frozen["checks"].get("frozen", {})
status = frozen_check.get("status", "absent")
if status != "pass":
    missing.append(f"frozen check is {status}, not pass")
items = ", ".join(f"{item['name']} {item['status']}" for item in frozen_check.get("items", []))
frozen_rows = [[label, text(figure(frozen, key, "frozen"), 0)] for key, label in FROZEN_FIGURES]
frozen_rows.append(["frozen check", f"{status} ({items})" if items else status])

# side by side
rows = []


def add(label, key, digits, scale=1.0):
    values = []
    for report, name in ((before, before_name), (after, after_name)):
        value = figure(report, key, name)
        values.append(None if value is None else value * scale)
    rows.append([label, text(values[0], digits), text(values[1], digits), change(values[0], values[1], digits)])


add("synthesized cells", "synth_cells", 0)
add("placed and routed cells", "placed_cells", 0)
holds = [hold_buffers(arguments.before_def, before_name), hold_buffers(arguments.after_def, after_name)]
rows.append(["hold buffers", text(holds[0], 0), text(holds[1], 0), change(holds[0], holds[1], 0)])
add("standard cell area (um2)", "cell_area_um2", 0)
add("utilization, routed (%)", "utilisation_pct", 1)
add("die area (um2)", "die_area_um2", 0)
for check, mode, corner in slack_keys(before, after):
    add(f"worst {check} slack, {mode} at {corner} (ps)", f"{check}_slack_{mode}_{corner}_ns", 1, 1000.0)
add("power at the workload (mW)", "power_mw", 1)
drops = [rail_drops(before, before_name), rail_drops(after, after_name)]
for rail in sorted(set(drops[0]) | set(drops[1])):
    pair = [drops[0].get(rail), drops[1].get(rail)]
    for value, name in zip(pair, (before_name, after_name)):
        if value is None:
            missing.append(f"{name}: no IR drop of {rail}")
    rows.append([f"IR drop, {rail} (%)", text(pair[0], 2), text(pair[1], 2), change(pair[0], pair[1], 2)])

print(list_table(f"{after_name} against {before_name}'s layout", ["figure", "value"], frozen_rows))
print()
print(list_table(f"{before_name} and {after_name}", ["figure", before_name, after_name, "change"], rows))

if missing:
    for line in missing:
        print(f"compare_release: {line}", file=sys.stderr)
    sys.exit(1)
