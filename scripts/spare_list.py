#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

# cells of one spare group, by kit name without the prefix
GROUP_PLAN = {
    "inv_2": 2, "nand2_2": 2, "nor2_2": 2, "and2_2": 1, "or2_2": 1, "xor2_1": 1, "xnor2_1": 1,
    "mux2_2": 1, "a21oi_2": 1, "o21ai_1": 1, "nand3_1": 1, "buf_2": 2, "buf_4": 2, "buf_8": 1,
    "dlygate4sd3_1": 2, "sdfrbpq_1": 2, "slgcp_1": 1, "tiehi": 1,
}
TIE_KIND = "tielo"
TIES_PER_GROUP = 7
TIE_FANOUT = 8
PREFIX = "sg13g2_"
TIE_NAME = re.compile(r"spare_(\d{2})_tie(\d+)")
SPARE_NAME = re.compile(r"spare_(\d{2})_(\w+)_(\d+)")
TIE_KINDS = {"tielo", "tiehi"}
HEADER = ["instance", "kind", "role", "x_um", "y_um", "orient", "group", "inputs", "state", "nets"]
RECORD_HEADER = ["spare", "pin", "net"]


class InputError(Exception):
    pass


def set_group_plan(text):
    global TIES_PER_GROUP
    plan = {}
    for word in text.split():
        kind, _, count = word.partition("=")
        if not count.isdigit() or int(count) < 1 or kind in plan:
            raise InputError(f"group plan: cannot read '{word}'")
        plan[kind] = int(count)
    if TIE_KIND not in plan or set(plan) - {TIE_KIND} != set(GROUP_PLAN):
        raise InputError(f"group plan: the kinds differ from {' '.join(sorted(GROUP_PLAN))} and {TIE_KIND}")
    TIES_PER_GROUP = plan.pop(TIE_KIND)
    GROUP_PLAN.update(plan)


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO" and len(words) > 1:
                    macro = words[1]
                    pin = None
                    macros[macro] = {"class": "", "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif keyword == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                elif keyword == "CLASS" and pin is None:
                    macros[macro]["class"] = " ".join(words[1:])
                elif keyword == "SIZE" and pin is None:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif keyword == "DIRECTION" and pin is not None:
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif keyword == "USE" and pin is not None:
                    macros[macro]["pins"][pin]["use"] = words[1]
    if not macros:
        raise InputError(f"no MACRO in {' '.join(paths)}")
    return macros


# connections of a net statement: the part before its first property
def connections(text):
    head = text.split(" + ", 1)[0]
    return [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]


def read_def(path):
    design = {"units": None, "components": {}, "ports": {}, "nets": {}, "pin_net": {}, "supply_pins": set(), "seen": set()}
    sections = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}
    section = None
    statement = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                words = text.split()
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(words[3])
                elif len(words) == 3 and words[0] in sections and words[2] == ";":
                    section = words[0]
                    design["seen"].add(section)
                continue
            if text == f"END {section}":
                section = None
                continue
            # of a net, only the connections before its first property are kept, not its wires
            if text.startswith("- "):
                statement = [text]
            elif statement is not None and (section in ("COMPONENTS", "PINS") or " + " not in statement[-1]):
                statement.append(text)
            if statement is None or not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = None
            words = whole.split()
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", whole)
                status = place.group(1) if place else "UNPLACED"
                x = y = orient = None
                if status != "UNPLACED":
                    x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
                design["components"][unescape(words[1])] = {
                    "master": words[2], "status": status, "x": x, "y": y, "orient": orient}
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", whole)
                design["ports"][unescape(words[1])] = direction.group(1) if direction else "INOUT"
            else:
                name = unescape(words[1])
                use = re.search(r"\+ USE (\w+)", whole)
                net = {"pins": connections(whole), "use": use.group(1) if use else "SIGNAL",
                       "special": section == "SPECIALNETS"}
                if name in design["nets"]:
                    design["nets"][name]["pins"] += net["pins"]
                    design["nets"][name]["special"] |= net["special"]
                else:
                    design["nets"][name] = net
                for pin in net["pins"]:
                    if supply_net(net):
                        design["supply_pins"].add(pin)
                    else:
                        design["pin_net"][pin] = name
    if design["units"] is None:
        raise InputError(f"{path} has no UNITS line")
    missing = sorted({"COMPONENTS", "NETS"} - design["seen"])
    if missing:
        raise InputError(f"{path} has no {' or '.join(missing)} section")
    return design


def supply_net(net):
    return net["special"] or net["use"] in ("POWER", "GROUND")


# a pin that drives its net: a cell output or a block input
def driver(design, macros, inst, pin):
    if inst == "PIN":
        return design["ports"].get(pin) == "INPUT"
    if inst == "*" or inst not in design["components"]:
        return False
    master = macros.get(design["components"][inst]["master"])
    return master is not None and master["pins"].get(pin, {}).get("direction") == "OUTPUT"


def loads(design, macros, net):
    return [(inst, pin) for inst, pin in design["nets"][net]["pins"] if not driver(design, macros, inst, pin)]


def signal_pins(macro, direction):
    return sorted(pin for pin, data in macro["pins"].items() if data["use"] == "SIGNAL" and data["direction"] == direction)


# pins and nets of the spares that a metal-only change uses, as its layout stage records them
def read_record(path):
    record = {}
    problems = []
    header = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if fields != RECORD_HEADER:
                problems.append(f"{path}:{number}: the header is not {' '.join(RECORD_HEADER)}")
            continue
        if len(fields) != 3 or not all(re.fullmatch(r"\S+", field) for field in fields):
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        name, pin, net = (unescape(field) for field in fields)
        pins = record.setdefault(name, {})
        if pin in pins:
            problems.append(f"{path}:{number}: {name}/{pin} recorded twice")
            continue
        pins[pin] = {"net": net, "where": f"{path}:{number}"}
    if header is None:
        problems.append(f"{path}: no header line")
    return record, problems


def classify(name):
    match = TIE_NAME.fullmatch(name)
    if match:
        return {"group": match.group(1), "role": "tie", "kind": TIE_KIND, "number": int(match.group(2))}
    match = SPARE_NAME.fullmatch(name)
    if match and match.group(2) in GROUP_PLAN:
        return {"group": match.group(1), "role": "spare", "kind": match.group(2), "number": int(match.group(3))}
    return None


def build(design, macros, record=None, source="the record"):
    problems = []
    units = design["units"]
    cells = {}
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        cell = classify(name)
        if cell is None:
            problems.append(f"{name}: the name is not spare_<group>_<kind>_<n> or spare_<group>_tie<n> of a planned kind")
            continue
        if component["master"] != PREFIX + cell["kind"]:
            problems.append(f"{name}: master {component['master']}, the name says {PREFIX}{cell['kind']}")
            continue
        if component["master"] not in macros:
            problems.append(f"{name}: {component['master']} is in no LEF given")
            continue
        if component["status"] == "UNPLACED":
            problems.append(f"{name}: not placed")
            continue
        cell.update(master=component["master"], x=component["x"] / units, y=component["y"] / units,
                    orient=component["orient"], inputs={}, state="free", nets={})
        cells[name] = cell
    if not cells and not problems:
        raise InputError("the DEF has no spare cells")

    # group contents against the plan
    groups = defaultdict(list)
    for name, cell in cells.items():
        groups[cell["group"]].append(name)
    for group, names in sorted(groups.items()):
        kinds = Counter(cells[name]["kind"] for name in names if cells[name]["role"] == "spare")
        ties = sorted(cells[name]["number"] for name in names if cells[name]["role"] == "tie")
        if kinds != Counter(GROUP_PLAN) or len(ties) != TIES_PER_GROUP:
            counts = " ".join(f"{kind}={kinds.get(kind, 0)}" for kind in GROUP_PLAN)
            extra = " ".join(f"{kind}={count}" for kind, count in sorted(kinds.items()) if kind not in GROUP_PLAN)
            problems.append(f"group {group}: {len(names)} cells ({counts} {TIE_KIND}={len(ties)}{' ' + extra if extra else ''}),"
                            f" the plan has {sum(GROUP_PLAN.values()) + TIES_PER_GROUP}")
        numbers = defaultdict(list)
        for name in names:
            numbers[cells[name]["kind"] if cells[name]["role"] == "spare" else "tie"].append(cells[name]["number"])
        for kind, found in sorted(numbers.items()):
            if sorted(found) != list(range(1, len(found) + 1)):
                problems.append(f"group {group}: {kind} cells numbered {sorted(found)}, not from 1 on")

    # the record against the spares and their pins
    given = record is not None
    record = record or {}
    for name, pins in sorted(record.items()):
        if name not in cells:
            where = " ".join(sorted({entry["where"] for entry in pins.values()}))
            problems.append(f"{where}: {name} is no spare of the DEF")
            continue
        macro = macros[cells[name]["master"]]
        known = signal_pins(macro, "INPUT") + signal_pins(macro, "OUTPUT")
        for pin, entry in sorted(pins.items()):
            if pin not in known:
                problems.append(f"{entry['where']}: {name} has no pin {pin} ({cells[name]['master']} has {' '.join(known)})")
        cells[name]["state"] = "used"
    unrecorded = {"spare": f", and {source} does not name the spare", "tie": f", and {source} does not name the tie cell"}
    if not given:
        unrecorded = dict.fromkeys(unrecorded, ", and no record was given")

    # a free spare has every input on a tie net of its own group and its output open, a used one is
    # wired exactly as the record gives it
    for name, cell in sorted(cells.items()):
        macro = macros[cell["master"]]
        inputs, outputs = signal_pins(macro, "INPUT"), signal_pins(macro, "OUTPUT")
        for pin in inputs + outputs:
            net = design["pin_net"].get((name, pin))
            if (name, pin) in design["supply_pins"]:
                problems.append(f"{name}/{pin}: {'output ' if pin in outputs else ''}on a supply or special net")
                continue
            if cell["state"] == "used":
                entry = record[name].get(pin)
                if entry is None:
                    problems.append(f"{name}/{pin}: on {'net ' + net if net else 'no net'} in the DEF,"
                                    f" and {source}, which uses the spare, gives this pin no net")
                elif net != entry["net"]:
                    problems.append(f"{name}/{pin}: on {'net ' + net if net else 'no net'} in the DEF,"
                                    f" {source} gives {entry['net']}")
                else:
                    cell["nets"][pin] = net
                    tie = own_tie(design, macros, cells, cell, net) if pin in inputs else None
                    if tie:
                        cell["inputs"][pin] = tie
            elif pin in inputs and cell["role"] == "spare":
                if net is None:
                    problems.append(f"{name}/{pin}: no net")
                    continue
                tie = own_tie(design, macros, cells, cell, net)
                if tie is None:
                    drivers = [inst for inst, other in design["nets"][net]["pins"] if driver(design, macros, inst, other)]
                    problems.append(f"{name}/{pin}: net {net} is driven by {' '.join(drivers) or 'nothing'},"
                                    f" not by one tie cell of group {cell['group']}{unrecorded['spare']}")
                    continue
                cell["inputs"][pin] = tie
            elif pin in outputs and cell["role"] == "spare" and net is not None:
                others = [f"{inst}/{other}" for inst, other in design["nets"][net]["pins"] if (inst, other) != (name, pin)]
                if others:
                    problems.append(f"{name}/{pin}: the output drives {' '.join(others[:4])}"
                                    f"{' ...' if len(others) > 4 else ''}{unrecorded['spare']}")

        # tie cells, the spare tiehi among them once a change gives it a net
        if cell["kind"] not in TIE_KINDS:
            continue
        for pin in outputs:
            net = design["pin_net"].get((name, pin))
            if net is None or (name, pin) in design["supply_pins"]:
                continue
            sinks = loads(design, macros, net)
            if len(sinks) > TIE_FANOUT:
                problems.append(f"{name}: drives {len(sinks)} inputs on {net}, more than {TIE_FANOUT}")
            strangers = [f"{inst}/{other}" for inst, other in sinks
                         if inst not in cells or cells[inst]["role"] != "spare" or cells[inst]["group"] != cell["group"]]
            if strangers and cell["state"] == "free" and cell["role"] == "tie":
                problems.append(f"{name}: tie net {net} also reaches {' '.join(strangers[:4])}"
                                f"{' ...' if len(strangers) > 4 else ''}, outside the spares of group {cell['group']}"
                                f"{unrecorded['tie']}")
    return cells, problems


# the one tie cell of the spare's own group that drives a net, if that is all that drives it
def own_tie(design, macros, cells, cell, net):
    drivers = [inst for inst, other in design["nets"][net]["pins"] if driver(design, macros, inst, other)]
    ties = [inst for inst in drivers if inst in cells and cells[inst]["role"] == "tie" and cells[inst]["group"] == cell["group"]]
    return ties[0] if len(drivers) == 1 and len(ties) == 1 else None


def pin_list(pins):
    return " ".join(f"{pin}={value}" for pin, value in sorted(pins.items())) or "-"


def write_list(path, source, cells):
    rows = sorted(cells.items(), key=lambda item: (item[1]["group"], item[0]))
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/spare_list.py from {source}\n")
        handle.write("\t".join(HEADER) + "\n")
        for name, cell in rows:
            handle.write(f"{name}\t{cell['kind']}\t{cell['role']}\t{cell['x']:.3f}\t{cell['y']:.3f}\t"
                         f"{cell['orient']}\t{cell['group']}\t{pin_list(cell['inputs'])}\t{cell['state']}\t"
                         f"{pin_list(cell['nets'])}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--record", help="pins and nets of the spares that a metal-only change uses")
    parser.add_argument("--output", required=True)
    parser.add_argument("--group", help="cells of one group as KIND=COUNT words, ties included, where the layout's"
                        " groups differ from release 1.2's")
    args = parser.parse_args()
    try:
        if args.group:
            set_group_plan(args.group)
        record, problems = read_record(args.record) if args.record else (None, [])
        macros = read_lef(args.lef)
        design = read_def(args.def_path)
        cells, found = build(design, macros, record)
        problems += found
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"spare list: FAIL {error}")
        return 1
    if problems:
        for problem in problems:
            print(f"spare list: FAIL {problem}")
        print(f"spare list: FAIL {len(problems)} {'problem' if len(problems) == 1 else 'problems'}, no list written")
        return 1
    source = f"{args.def_path} with record {args.record}" if args.record else args.def_path
    write_list(args.output, source, cells)
    groups = sorted({cell["group"] for cell in cells.values()})
    spares = sum(1 for cell in cells.values() if cell["role"] == "spare")
    print(f"spare list: {len(groups)} groups, {spares} spares and {len(cells) - spares} tie cells in {args.output}")
    if args.record:
        used = sorted(name for name, cell in cells.items() if cell["state"] == "used")
        print(f"spare list: {len(used)} used as {args.record} gives them{': ' + ' '.join(used) if used else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
