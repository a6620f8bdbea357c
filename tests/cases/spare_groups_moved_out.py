#!/usr/bin/env python3
# Writes a copy of a DEF with spare groups in which every group that lies inside the bounding box of
# one control unit's placed cells is moved south of that box (north where the core ends), whole rows
# at a time. The reach report must then fail on that unit.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_list import read_def, read_lef  # noqa: E402

ROW_PAIR = 7560
MARGIN = 5000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--unit", default="u_register_file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.def_path)

    def rectangle(component):
        width, height = (round(value * design["units"]) for value in macros[component["master"]]["size"])
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    boxes = [rectangle(component) for name, component in design["components"].items()
             if name.startswith((args.unit + ".", "eco_" + args.unit + ".")) and component["x"] is not None]
    if not boxes:
        sys.exit(f"spare_groups_moved_out: no placed cell of {args.unit}")
    area = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
    bottom = min(component["y"] for component in design["components"].values() if component["y"] is not None)

    groups = {}
    for name, component in design["components"].items():
        match = re.match(r"spare_(\d{2})_", name)
        if match and component["x"] is not None:
            groups.setdefault(match.group(1), []).append(rectangle(component))
    shifts = {}
    for group, cells in groups.items():
        if not all(area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3] for box in cells):
            continue
        low, high = min(box[1] for box in cells), max(box[3] for box in cells)
        south = -((high - area[1] + MARGIN) // ROW_PAIR + 1) * ROW_PAIR
        shifts[group] = south if low + south >= bottom else ((area[3] - low + MARGIN) // ROW_PAIR + 1) * ROW_PAIR
    if not shifts:
        sys.exit(f"spare_groups_moved_out: no group inside the box of {args.unit}")

    with open(args.def_path) as source, open(args.output, "w") as output:
        for line in source:
            match = re.match(r"(\s*- spare_(\d{2})_\S+ \S+ .*\+ PLACED \( -?\d+ )(-?\d+)( \).*)", line, re.S)
            if match and match.group(2) in shifts:
                line = f"{match.group(1)}{int(match.group(3)) + shifts[match.group(2)]}{match.group(4)}"
            output.write(line)
    for group, shift in sorted(shifts.items()):
        print(f"spare_groups_moved_out: group {group} moved {shift / design['units']:+.2f} um, out of {args.unit}")


if __name__ == "__main__":
    main()
