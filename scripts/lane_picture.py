#!/usr/bin/env python3
"""The echo filter's lanes over a layout picture: each lane's registers in a colour of its own."""
import argparse
import re
import subprocess
import sys

COLOURS = ["red", "deepskyblue", "yellow", "magenta"]
LANE = re.compile(r"^u_echo_filter\.g_lane\\?\[(\d+)\\?\]\.u_lane\.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    with open(args.def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not area:
        print(f"lane picture: FAIL {args.def_path} has no DIEAREA")
        return 1
    die = [int(value) / units for value in area.groups()]
    lanes = {}
    for match in re.finditer(r"\n\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text):
        lane = LANE.match(match.group(1))
        if lane:
            lanes.setdefault(int(lane.group(1)), []).append((int(match.group(2)) / units, int(match.group(3)) / units))
    if not lanes:
        print(f"lane picture: FAIL no lane register placed in {args.def_path}")
        return 1
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    command = ["convert", args.picture]
    for lane, points in sorted(lanes.items()):
        draw = []
        for x, y in points:
            left = (x - die[0]) * scale_x
            top = height - (y - die[1]) * scale_y
            draw.append(f"rectangle {left - 1:.0f},{top - 1:.0f} {left + 1:.0f},{top + 1:.0f}")
        colour = COLOURS[lane % len(COLOURS)]
        command += ["-fill", colour, "-stroke", colour, "-draw", " ".join(draw)]
        print(f"lane picture: lane {lane}, {len(points)} registers in {colour}")
    subprocess.run(command + [args.output], check=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
