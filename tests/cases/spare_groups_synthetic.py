#!/usr/bin/env python3
# Writes a copy of a placed or routed DEF with spare groups as the plan lays them out: a staggered grid
# over the core, two groups inside the bounding box of each control unit, inputs tied by seven tielo
# cells a group. The groups are not legalized and may overlap placed cells, because only the spare
# list and reach scripts read this DEF.
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_list import GROUP_PLAN, PREFIX, TIE_FANOUT, TIES_PER_GROUP, read_def, read_lef, signal_pins  # noqa: E402

UNITS = ["u_register_file", "u_ahb_slave", "u_tmcc_decoder"]


def read_rows(path, units):
    rows = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", line)
            if match:
                x, y, orient, count, step = match.groups()
                rows.append({"x": int(x), "y": int(y), "orient": orient, "end": int(x) + int(count) * int(step),
                             "step": int(step)})
            elif line.startswith("COMPONENTS"):
                break
    if not rows:
        sys.exit(f"spare_groups_synthetic: no ROW in {path}")
    return sorted(rows, key=lambda row: (row["y"], row["x"]))


def group_cells(group):
    cells = [(f"spare_{group}_{kind}_{number}", kind) for kind, count in GROUP_PLAN.items()
             for number in range(1, count + 1)]
    return cells + [(f"spare_{group}_tie{number}", "tielo") for number in range(1, TIES_PER_GROUP + 1)]


# cells packed left to right into rows of the given width, from the row nearest to y upwards, in row
# segments that hold the whole width
def pack(group, x, y, rows, macros, units, width):
    span = round(width * units)
    fitting = [row for row in rows if row["x"] <= x and x + span <= row["end"]]
    sizes = [(name, kind, round(macros[PREFIX + kind]["size"][0] * units)) for name, kind in group_cells(group)]
    needed = math.ceil(sum(size for _, _, size in sizes) / (span * 0.8))
    if len(fitting) < needed:
        sys.exit(f"spare_groups_synthetic: no {needed} rows hold group {group} at x {x}")
    start = min(range(len(fitting)), key=lambda index: abs(fitting[index]["y"] - y))
    start = min(start, len(fitting) - needed)
    placed = []
    index = start
    left = fitting[index]["x"] + (x - fitting[index]["x"]) // fitting[index]["step"] * fitting[index]["step"]
    cursor = left
    for name, kind, size in sizes:
        if cursor + size > left + span:
            index += 1
            cursor = left
        if index >= len(fitting):
            sys.exit(f"spare_groups_synthetic: group {group} does not fit at x {x}")
        placed.append((name, kind, cursor, fitting[index]["y"], fitting[index]["orient"]))
        cursor += size
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pitch", type=float, default=330.0, help="grid pitch east-west, um")
    parser.add_argument("--rows", type=int, default=5, help="grid rows")
    parser.add_argument("--width", type=float, default=40.0, help="group width, um")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.def_path)
    units = design["units"]
    rows = read_rows(args.def_path, units)
    core = (min(row["x"] for row in rows), rows[0]["y"], max(row["end"] for row in rows), rows[-1]["y"])
    blocked = []
    for component in design["components"].values():
        macro = macros[component["master"]]
        if macro["class"] == "BLOCK" and component["x"] is not None:
            width, height = (round(value * units) for value in macro["size"])
            halo = 15 * units
            blocked.append((component["x"] - halo, component["y"] - halo,
                            component["x"] + width + halo, component["y"] + height + halo))

    # staggered grid, south-west first, nodes on a macro left out
    nodes = []
    width, height = core[2] - core[0], core[3] - core[1]
    columns = max(1, math.ceil(width / (args.pitch * units)))
    for row in range(args.rows):
        y = core[1] + (row + 0.5) * height / args.rows
        shift = 0.25 if row % 2 else -0.25
        for column in range(columns + 1):
            x = core[0] + (column + 0.5 + shift) * width / columns
            if core[0] <= x <= core[2] - args.width * units and \
                    not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in blocked):
                nodes.append((int(y), int(x)))

    # two groups inside each control unit's box
    for unit in UNITS:
        xs, ys = [], []
        for name, component in design["components"].items():
            if name.startswith(unit + ".") and component["x"] is not None:
                xs.append(component["x"])
                ys.append(component["y"])
        if not xs:
            sys.exit(f"spare_groups_synthetic: no cell of {unit} in {args.def_path}")
        for fraction in (0.3, 0.6):
            nodes.append((int(min(ys) + 0.5 * (max(ys) - min(ys))), int(min(xs) + fraction * (max(xs) - min(xs)))))

    components = []
    nets = []
    for number, (y, x) in enumerate(sorted(nodes), start=1):
        group = f"{number:02d}"
        placed = pack(group, x, y, rows, macros, units, args.width)
        inputs = []
        for name, kind, cell_x, cell_y, orient in placed:
            components.append(f"    - {name} {PREFIX}{kind} + PLACED ( {cell_x} {cell_y} ) {orient} ;\n")
            if not name.startswith(f"spare_{group}_tie"):
                inputs += [(name, pin) for pin in signal_pins(macros[PREFIX + kind], "INPUT")]
        for tie in range(TIES_PER_GROUP):
            loads = inputs[tie * TIE_FANOUT:(tie + 1) * TIE_FANOUT]
            pins = " ".join(f"( {name} {pin} )" for name, pin in loads)
            nets.append(f"    - spare_{group}_tie{tie + 1}_low ( spare_{group}_tie{tie + 1} L_LO ) {pins} + USE SIGNAL ;\n")
        if len(inputs) > TIES_PER_GROUP * TIE_FANOUT:
            sys.exit(f"spare_groups_synthetic: {len(inputs)} inputs a group, more than the tie cells take")

    with open(args.def_path) as source, open(args.output, "w") as output:
        for line in source:
            if re.match(r"(COMPONENTS|NETS) \d+ ;", line):
                word, count = line.split()[:2]
                line = f"{word} {int(count) + len(components if word == 'COMPONENTS' else nets)} ;\n"
            elif line.startswith("END COMPONENTS"):
                output.writelines(components)
            elif line.startswith("END NETS"):
                output.writelines(nets)
            output.write(line)
    print(f"spare_groups_synthetic: {len(nodes)} groups, {len(components)} cells, {len(nets)} tie nets in {args.output}")


if __name__ == "__main__":
    main()
