#!/usr/bin/env python3
# Writes a copy of a DEF with spare groups in which the spare nand2_2 nearest to a register file net
# works as an inverter, the way a metal-only change wires it: input A moves from its tie net to that
# net, input B to the group's tiehi, and the output takes over one input of another register file net.
# Beside it go the layout stage's records: the true one, one that names another net on A, and one with
# rows for a pin and a spare that do not exist.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_list import PREFIX, RECORD_HEADER, classify, driver, loads, read_def, read_lef  # noqa: E402

PLAIN = re.compile(r"[\w.]+")


def register_nets(design, macros):
    found = []
    for name, net in sorted(design["nets"].items()):
        if net["special"] or not re.fullmatch(r"u_register_file\._\d+_", name):
            continue
        drivers = [(inst, pin) for inst, pin in net["pins"] if driver(design, macros, inst, pin)]
        sinks = [(inst, pin) for inst, pin in loads(design, macros, name)
                 if PLAIN.fullmatch(inst) and not inst.startswith("spare_") and inst in design["components"]]
        if len(drivers) == 1 and drivers[0][0] in design["components"] and sinks:
            found.append((name, drivers[0][0], sinks))
    return found


def statement(lines, section, name):
    inside = False
    for number, line in enumerate(lines):
        if line.startswith(f"{section} "):
            inside = True
        elif line.startswith(f"END {section}"):
            break
        elif inside and line.split()[:2] == ["-", name]:
            end = number
            while not lines[end].rstrip().endswith(";"):
                end += 1
            return number, end
    sys.exit(f"spare_input_rewired: no net {name} in the DEF")


def disconnect(lines, section, net, inst, pin):
    start, end = statement(lines, section, net)
    for number in range(start, end + 1):
        if f" ( {inst} {pin} )" in lines[number]:
            lines[number] = lines[number].replace(f" ( {inst} {pin} )", "", 1)
            return
    sys.exit(f"spare_input_rewired: {inst}/{pin} is not on {net}")


def write_record(path, rows):
    with open(path, "w") as handle:
        handle.write("# pins and nets of the used spares, as the layout stage records them\n")
        handle.write("\t".join(RECORD_HEADER) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--records", required=True, help="folder of the records")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.def_path)
    components = design["components"]
    nets = register_nets(design, macros)
    if len(nets) < 2:
        sys.exit(f"spare_input_rewired: fewer than two register file nets with a driver and a load in {args.def_path}")
    (source, source_driver, _), (other, _, other_loads) = nets[0], nets[1]
    moved = other_loads[0]

    # nearest free nand2_2 to the driver of the net
    x, y = components[source_driver]["x"], components[source_driver]["y"]
    candidates = [name for name, component in components.items() if (classify(name) or {}).get("kind") == "nand2_2"
                  and component["master"] == PREFIX + "nand2_2" and component["x"] is not None]
    if not candidates:
        sys.exit(f"spare_input_rewired: no spare nand2_2 in {args.def_path}")
    spare = min(candidates, key=lambda name: abs(components[name]["x"] - x) + abs(components[name]["y"] - y))
    group = classify(spare)["group"]
    tiehi = f"spare_{group}_tiehi_1"
    if tiehi not in components or design["pin_net"].get((tiehi, "L_HI")) is not None:
        sys.exit(f"spare_input_rewired: no {tiehi} with its output open")
    tie_nets = {pin: design["pin_net"].get((spare, pin)) for pin in ("A", "B")}
    if None in tie_nets.values() or design["pin_net"].get((spare, "Y")) is not None:
        sys.exit(f"spare_input_rewired: {spare} is not wired as a free spare")
    high = f"{tiehi}_net"
    output = f"{spare}_y"

    with open(args.def_path) as handle:
        lines = handle.readlines()
    for pin, net in tie_nets.items():
        disconnect(lines, "NETS", net, spare, pin)
    disconnect(lines, "NETS", other, *moved)
    start, _ = statement(lines, "NETS", source)
    lines[start] = lines[start].replace(f"- {source} ", f"- {source} ( {spare} A ) ", 1)
    added = [f"    - {high} ( {tiehi} L_HI ) ( {spare} B ) + USE SIGNAL ;\n",
             f"    - {output} ( {spare} Y ) ( {moved[0]} {moved[1]} ) + USE SIGNAL ;\n"]
    for number, line in enumerate(lines):
        if re.match(r"NETS \d+ ;", line):
            lines[number] = f"NETS {int(line.split()[1]) + len(added)} ;\n"
        elif line.startswith("END NETS"):
            lines[number:number] = added
            break
    with open(args.output, "w") as handle:
        handle.writelines(lines)

    used = [[spare, "A", source], [spare, "B", high], [spare, "Y", output], [tiehi, "L_HI", high]]
    os.makedirs(args.records, exist_ok=True)
    write_record(os.path.join(args.records, "record.tsv"), used)
    write_record(os.path.join(args.records, "record_other_net.tsv"), [[spare, "A", other]] + used[1:])
    write_record(os.path.join(args.records, "record_unknown.tsv"),
                 used + [[spare, "C", source], [f"spare_{group}_nand2_2_9", "A", source]])
    print(f"spare_input_rewired: {spare} A on {source}, B on {high} of {tiehi}, Y on {output} to {moved[0]}/{moved[1]},"
          f" taken from {other}")


if __name__ == "__main__":
    main()
