#!/usr/bin/env python3
"""The global router's overflowing gcell edges over a layout picture, with a summary by cluster and net group."""
import argparse
import os
import re
import subprocess
import sys
from collections import Counter

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs:(.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) (?:congestion|overflow):(\d+)\n"
    r"\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S+\n")
TABLE = re.compile(r"Final congestion report:\n(.*?)\nTotal +\d+ +\d+ +[\d.]+% +\d+ */ *\d+ */ *(\d+)\n", re.S)
COLOURS = {"Horizontal": "red", "Vertical": "blue"}

# net groups: bit and instance indices folded, the layout's own nets by their kind
GROUPS = [
    (re.compile(r"^clknet_"), "clock tree"),
    (re.compile(r"^reset_tree_"), "reset tree"),
    (re.compile(r"^net\d+$"), "buffered (layout-added) nets"),
    (re.compile(r"^(u_\S+\.)?_\d+_$"), "unnamed logic nets"),
]


def group_of(net):
    for pattern, name in GROUPS:
        if pattern.match(net):
            return name
    name = net.replace("\\", "")
    name = re.sub(r"\.g_tap\[\d+\]", ".g_tap[*]", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def read_report(path):
    with open(path) as handle:
        text = handle.read()
    entries = []
    position = 0
    for match in ENTRY.finditer(text):
        if text[position:match.start()].strip():
            raise ValueError(f"{path}: unparsed text near offset {position}: {text[position:match.start()][:80]!r}")
        position = match.end()
        nets = [word[4:] for word in match.group(2).split() if word.startswith("net:")]
        entries.append({
            "direction": match.group(1),
            "nets": nets,
            "capacity": int(match.group(3)),
            "usage": int(match.group(4)),
            "overflow": int(match.group(5)),
            "box": tuple(float(match.group(index)) for index in range(6, 10)),
        })
    if text[position:].strip():
        raise ValueError(f"{path}: unparsed text near offset {position}: {text[position:][:80]!r}")
    return entries


# the total of the router's final congestion table, the last one in the log
def read_final(path):
    with open(path) as handle:
        text = handle.read()
    tables = TABLE.findall(text)
    if not tables:
        raise ValueError(f"{path}: no final congestion table with a total row")
    return int(tables[-1][1])


def read_die(path):
    units = area = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                area = [int(value) for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    if units is None or area is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA line")
    return [value / units for value in area]


# edges closer than the reach join one cluster
def clusters(entries, reach):
    parent = list(range(len(entries)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(entries)):
        a = entries[first]["box"]
        for second in range(first + 1, len(entries)):
            b = entries[second]["box"]
            if a[0] - reach <= b[2] and b[0] - reach <= a[2] and a[1] - reach <= b[3] and b[1] - reach <= a[3]:
                parent[root(first)] = root(second)
    groups = {}
    for index in range(len(entries)):
        groups.setdefault(root(index), []).append(entries[index])
    return sorted(groups.values(), key=lambda group: -sum(entry["overflow"] for entry in group))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--log", required=True, help="log of the stage, whose final overflow the report must match")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the pictured layout, for its die")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="edges within this distance (um) form one cluster")
    parser.add_argument("--groups", type=int, default=8, help="net groups listed for each cluster")
    args = parser.parse_args()

    # the router writes no report when nothing overflows, which its final table must then confirm
    try:
        tracks = read_final(args.log)
        die = read_die(args.def_path)
        entries = read_report(args.report) if tracks or os.path.exists(args.report) else []
    except (OSError, ValueError) as error:
        print(f"FAIL congestion picture: {error}")
        return 1
    reported = sum(entry["overflow"] for entry in entries)
    if reported != tracks:
        print(f"FAIL congestion picture: the report holds {reported} tracks of overflow, the log {tracks}")
        return 1
    print(f"overflow: {tracks} tracks on {len(entries)} reported gcells")

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    command = ["convert", args.picture, "-fill", "none", "-strokewidth", "2"]
    for entry in sorted(entries, key=lambda entry: entry["overflow"]):
        x0, y0, x1, y1 = entry["box"]
        left = (x0 - die[0]) * scale_x
        right = max((x1 - die[0]) * scale_x, left + 3)
        top = height - (y1 - die[1]) * scale_y
        bottom = max(height - (y0 - die[1]) * scale_y, top + 3)
        grow = entry["overflow"] - 1
        colour = COLOURS[entry["direction"]]
        command += ["-stroke", colour, "-draw",
                    f"rectangle {left - grow:.0f},{top - grow:.0f} {right + grow:.0f},{bottom + grow:.0f}"]

    for number, group in enumerate(clusters(entries, args.reach), 1):
        x0 = min(entry["box"][0] for entry in group)
        y0 = min(entry["box"][1] for entry in group)
        x1 = max(entry["box"][2] for entry in group)
        y1 = max(entry["box"][3] for entry in group)
        directions = Counter()
        nets = Counter()
        for entry in group:
            directions[entry["direction"]] += entry["overflow"]
            for net in entry["nets"]:
                nets[group_of(net)] += 1
        total = sum(directions.values())
        print(f"cluster {number}: {total} tracks on {len(group)} entries, x {x0:.0f} to {x1:.0f}, y {y0:.0f} to {y1:.0f} um, "
              f"horizontal {directions['Horizontal']}, vertical {directions['Vertical']}")
        for name, count in nets.most_common(args.groups):
            print(f"  {count:5d}  {name}")
        left = (x0 - die[0]) * scale_x - 8
        right = (x1 - die[0]) * scale_x + 8
        top = height - (y1 - die[1]) * scale_y - 8
        bottom = height - (y0 - die[1]) * scale_y + 8
        command += ["-stroke", "white", "-strokewidth", "1", "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}",
                    "-strokewidth", "2"]

    subprocess.run(command + [args.output], check=True)
    print(f"congestion picture: {len(entries)} edges marked in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
