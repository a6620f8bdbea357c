#!/usr/bin/env python3
"""Tables of a timing study from scripts/study_paths.tcl: endpoints by class, SRAM lead windows, ports, crossings."""
import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from path_classes import classify  # noqa: E402

HEADER = ["slack", "start", "end", "cells", "cell_delay", "wire_delay", "data_delay"]


class StudyError(Exception):
    pass


def read_table(path, leading):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = leading + HEADER
    if not lines or lines[0].split("\t") != header:
        raise StudyError(f"{path} has no header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise StudyError(f"{path}:{number}: unparsed line")
        row = dict(zip(header, fields))
        try:
            for key in ("slack", "cell_delay", "wire_delay", "data_delay"):
                row[key] = float(row[key])
            row["cells"] = int(row["cells"])
            if "lead" in row:
                row["lead"] = float(row["lead"])
        except ValueError:
            raise StudyError(f"{path}:{number}: unparsed number")
        rows.append(row)
    return rows


def path_text(row):
    return (f"{row['start']} -> {row['end']}, {row['cells']} cells, {row['cell_delay']:.3f} ns in cells, "
            f"{row['wire_delay']:.3f} ns in wires")


def classes(rows):
    print("class\tfailing\tlisted\tworst\tworst path")
    grouped = {}
    for row in rows:
        # the timer starts an SRAM's read at its data pin, where the classes expect its clock pin
        start = re.sub(r"u_macro/A_DOUT\[\d+\]$", "u_macro/A_CLK", row["start"])
        grouped.setdefault(classify(start, row["end"]), []).append(row)
    for name, members in sorted(grouped.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        failing = sum(1 for r in members if r["slack"] < 0)
        print(f"{name}\t{failing}\t{len(members)}\t{worst['slack']:+.3f}\t{path_text(worst)}")


def windows(rows, margin, output):
    """Floor: the lead at which the worst read meets; ceiling: the lead at which the worst write does."""
    samples = {}
    for row in rows:
        if row["point"] == "sample":
            samples.setdefault(row["sram"], {}).setdefault(row["kind"], []).append(row)
    if not samples:
        raise StudyError("srams.tsv holds no sampled lead")
    lines = []
    print("sram\tread slack at lead 0\twrite slack at lead 0\tfloor\tceiling\twidth")
    for sram, kinds in sorted(samples.items()):
        found = {}
        for kind, sign in (("read", 1.0), ("write", -1.0)):
            points = kinds.get(kind, [])
            if len(points) < 2:
                raise StudyError(f"{sram}: fewer than two sampled leads of its {kind}")
            at_zero = {round(p["slack"] - sign * p["lead"], 3) for p in points}
            # an ideal lead moves every read and write of one SRAM alike, so the slack is linear in it
            if max(at_zero) - min(at_zero) > 0.002:
                raise StudyError(f"{sram}: {kind} slack is not linear in the lead: {sorted(at_zero)}")
            found[kind] = min(at_zero)
        floor = round(-found["read"] + margin, 2) + 0.0
        ceiling = round(found["write"] - margin, 2) + 0.0
        lines.append(f"{sram} {floor:.2f} {ceiling:.2f}")
        print(f"{sram}\t{found['read']:+.3f}\t{found['write']:+.3f}\t{floor:.2f}\t{ceiling:.2f}\t{ceiling - floor:+.2f}")
    if output:
        with open(output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    ends = [r for r in rows if r["point"] in ("floor", "ceiling")]
    if ends:
        print("\nsram\tpoint\tlead\tkind\tslack\tpath")
        for row in ends:
            print(f"{row['sram']}\t{row['point']}\t{row['lead']:.2f}\t{row['kind']}\t{row['slack']:+.3f}\t{path_text(row)}")


def budgets(limits_paths):
    clocks, ports = {}, []
    for path in limits_paths:
        with open(path, "rb") as handle:
            timing = tomllib.load(handle).get("timing", {})
        clocks.update({c["name"]: c for c in timing.get("clock", []) if "func" in c.get("modes", ["func"])})
        ports += [p for p in timing.get("port", []) if "func" in p.get("modes", ["func"])]
    return clocks, ports


def ports(rows, limits_path):
    clocks, entries = budgets(limits_path)
    print("interface\tfailing\tworst\tinside\tbudget\tworst path")
    for row in rows:
        # a port's name holds no hierarchy, a register pin's does
        side = "output_ns" if "/" in row["start"] else "input_ns"
        port = row["start"] if side == "input_ns" else row["end"]
        entry = next((e for e in entries if fnmatch.fnmatch(port, e["name"]) and side in e), None)
        if entry is None:
            raise StudyError(f"no budget of {port} in {' '.join(limits_path)}")
        clock = clocks["hclk" if port.startswith("ahb_") or port == "hreset_n" else "core_clk"]
        budget = clock["period_ns"] - entry[side][1] - clock["uncertainty_ns"][1]
        print(f"{row['interface']}\t{row['failing']}\t{row['slack']:+.3f}\t{row['data_delay']:.3f}\t{budget:.3f}\t{path_text(row)}")


def crossings(rows):
    print("crossing\tslack\tdelay\tpath")
    for row in rows:
        print(f"{row['crossing']}\t{row['slack']:+.3f}\t{row['data_delay']:.3f}\t{path_text(row)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--limits", required=True, action="append",
                        help="the limits that give the port budgets, the locked ones first")
    parser.add_argument("--margin", type=float, default=0.0, help="kept inside each end of an SRAM's window, ns")
    parser.add_argument("--windows", help="write each SRAM's floor and ceiling here")
    args = parser.parse_args()
    try:
        endpoints = read_table(os.path.join(args.folder, "endpoints.tsv"), [])
        srams = read_table(os.path.join(args.folder, "srams.tsv"), ["sram", "point", "lead", "kind"])
        port_rows = read_table(os.path.join(args.folder, "ports.tsv"), ["interface", "failing"])
        crossing_rows = read_table(os.path.join(args.folder, "crossings.tsv"), ["crossing"])
        if not endpoints:
            raise StudyError("endpoints.tsv lists no endpoint")
        print(f"endpoints listed: {len(endpoints)}, failing: {sum(1 for r in endpoints if r['slack'] < 0)}, "
              f"worst {min(r['slack'] for r in endpoints):+.3f} ns, total negative "
              f"{sum(r['slack'] for r in endpoints if r['slack'] < 0):.3f} ns\n")
        classes(endpoints)
        print()
        windows(srams, args.margin, args.windows)
        print()
        ports(port_rows, args.limits)
        print()
        crossings(crossing_rows)
    except (OSError, StudyError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"study report: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
