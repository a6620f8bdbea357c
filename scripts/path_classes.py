#!/usr/bin/env python3
"""Worst setup endpoints of a stage, by path class."""
import argparse
import re
import sys

# class, pattern on "start -> end"; the first that matches names the path
CLASSES = [
    ("tap update step shift", r"u_tap_solver\.(step_snapshot|update_\w+).* -> .*u_tap_solver\.tap_update_delta"),
    ("tap write", r" -> .*u_echo_filter\.g_lane\[\d+\]\.u_lane\.g_tap\[\d+\]\.tap_value"),
    ("lane multiply", r"g_lane\[\d+\]\.u_lane\.(sample_operand|tap_operand).* -> .*g_lane\[\d+\]\.u_lane\.product"),
    ("lane reduction", r" -> .*(g_lane\[\d+\]\.u_lane\.lane_sum|u_echo_filter\.estimate)"),
    ("window to lane", r" -> .*g_lane\[\d+\]\.u_lane\.(sample_operand|tap_operand)"),
    ("solver multiply", r"u_tap_solver\..* -> .*u_tap_solver\.(u_\w+\.)?product"),
    ("SRAM input", r" -> .*u_macro/A_"),
    ("SRAM read", r"u_macro/A_CLK -> "),
    ("register readback", r" -> .*u_register_file\.read_data"),
    ("tap solver", r"u_tap_solver\..* -> .*u_tap_solver\."),
    ("echo filter", r"u_echo_filter\..* -> .*u_echo_filter\."),
    ("port", r"^[a-z_]+(\[\d+\])? -> |-> [a-z_]+(\[\d+\])?$"),
]


def classify(start, end):
    text = f"{start} -> {end}"
    for name, pattern in CLASSES:
        if re.search(pattern, text):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="tab-separated list of scripts/stage_paths.tcl")
    args = parser.parse_args()
    with open(args.paths) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["slack", "group", "start", "end"]:
        print(f"path classes: FAIL {args.paths} has no header")
        return 1
    classes = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            print(f"path classes: FAIL {args.paths}:{number}: unparsed line")
            return 1
        slack = float(fields[0])
        entry = classes.setdefault(classify(fields[2], fields[3]), [0, slack, slack, fields[2], fields[3]])
        entry[0] += 1
        entry[1] = min(entry[1], slack)
        entry[2] = max(entry[2], slack)
    if not classes:
        print(f"path classes: FAIL {args.paths} lists no path")
        return 1
    for name, (count, worst, best, start, end) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"{name}\t{count}\t{worst:+.3f}\t{best:+.3f}\t{start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
