#!/usr/bin/env python3
import argparse
import re
import sys

# register groups, by instance name
LANE = r"u_echo_filter\.g_lane\[\d+\]\.u_lane\."
GROUPS = {
    "window-to-lane": re.compile(LANE + r"(window|g_tap\[\d+\]\.tap_value|sample_operand|tap_operand)\["),
    "reduction": re.compile(LANE + r"lane_sum_(re|im)\["),
}
OUTPUT_PINS = {"Q", "X", "Y"}


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            words = [word for line in handle for word in line.split("#", 1)[0].split()]
        macro = pin = None
        in_port = False
        for index, word in enumerate(words):
            following = words[index + 1] if index + 1 < len(words) else None
            if word == "MACRO":
                macro = following
                pin = None
                macros[macro] = {"size": None, "pins": {}}
            elif macro is None:
                continue
            elif word == "SIZE" and pin is None:
                macros[macro]["size"] = (float(following), float(words[index + 3]))
            elif word == "PIN":
                pin = following
            elif word == "PORT" and pin is not None:
                in_port = pin not in macros[macro]["pins"]
                if in_port:
                    macros[macro]["pins"][pin] = []
            elif word == "RECT" and in_port:
                x1, y1, x2, y2 = (float(value) for value in words[index + 1:index + 5])
                macros[macro]["pins"][pin].append(((x1 + x2) / 2, (y1 + y2) / 2))
            elif word == "END":
                if in_port:
                    in_port = False
                elif pin is not None and following == pin:
                    pin = None
                elif following == macro:
                    macro = None
    return macros


# a pin is taken at the mean of its rectangles' centres, in the cell's frame turned as the DEF says
def oriented(x, y, width, height, orientation):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


def section(lines, name):
    start = end = None
    for number, line in enumerate(lines):
        if start is None and re.match(rf"{name}\s+\d+\s*;", line.strip()):
            start = number + 1
        elif start is not None and line.strip() == f"END {name}":
            end = number
            break
    if start is None or end is None:
        raise ValueError(f"the DEF has no {name} section")
    return " ".join(lines[start:end]).split(";")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    units = None
    for line in lines:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        raise ValueError("the DEF has no UNITS line")

    components = {}
    for statement in section(lines, "COMPONENTS"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place is None:
            raise ValueError(f"component {name} is not placed")
        components[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))

    ports = {}
    for statement in section(lines, "PINS"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if place is not None:
            ports[unescape(words[1])] = (int(place.group(1)) / units, int(place.group(2)) / units)

    nets = {}
    for statement in section(lines, "NETS"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = unescape(words[1])
        head, _, routing = statement.partition("+ ROUTED")
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])]
        nets[name] = {"pins": pins, "length": wire_length(routing, units) if routing else None}
    return components, ports, nets


# routed length: the distance between consecutive points of each path; vias and patches add none,
# and a virtual point moves the path without wire
def wire_length(routing, units):
    total = 0
    routing = re.split(r"\+ (?!ROUTED|NEW)", routing)[0]
    for path in re.split(r"\bNEW\b", routing):
        last = None
        for kind, values in re.findall(r"(RECT |VIRTUAL )?\( ([^)]*) \)", path):
            values = values.split()
            if kind == "RECT ":
                continue
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and not kind:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return total / units


def spanning_tree(points):
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    outside = list(points[1:])
    total = 0.0
    distance = [abs(p[0] - inside[0][0]) + abs(p[1] - inside[0][1]) for p in outside]
    while outside:
        nearest = min(range(len(outside)), key=distance.__getitem__)
        total += distance[nearest]
        joined = outside.pop(nearest)
        distance.pop(nearest)
        distance = [min(d, abs(p[0] - joined[0]) + abs(p[1] - joined[1])) for d, p in zip(distance, outside)]
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=1.3)
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        components, ports, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL route ratio: {error}")
        return 1

    def position(inst, pin):
        if inst == "PIN":
            return ports.get(pin)
        master, x, y, orientation = components[inst]
        if master not in macros or pin not in macros[master]["pins"]:
            raise ValueError(f"no LEF pin {master}/{pin}")
        if macros[master]["size"] is None:
            raise ValueError(f"LEF macro {master} has no size")
        width, height = macros[master]["size"]
        centres = macros[master]["pins"][pin]
        if not centres:
            raise ValueError(f"LEF pin {master}/{pin} has no rectangle")
        dx, dy = oriented(sum(c[0] for c in centres) / len(centres), sum(c[1] for c in centres) / len(centres),
                          width, height, orientation)
        return (x + dx, y + dy)

    # nets by driver: the register's output net, and the nets behind buffers and inverters that the layout
    # added, whose names carry no hierarchy
    driven = {}
    for net, data in nets.items():
        for inst, pin in data["pins"]:
            if pin in OUTPUT_PINS and inst != "PIN":
                driven.setdefault(inst, []).append(net)
    failures = 0
    print(f"{'group':16} {'nets':>5} {'unrouted':>8} {'routed um':>10} {'hpwl um':>10} {'mean':>6} {'total':>6}")
    for group, pattern in GROUPS.items():
        selected = []
        for inst in sorted(driven):
            if inst in components and pattern.match(inst):
                selected.extend(driven[inst])
        queue = list(selected)
        while queue:
            net = queue.pop()
            for inst, pin in nets[net]["pins"]:
                master = components.get(inst, ("",))[0]
                if pin == "A" and "." not in inst and master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                    for behind in driven.get(inst, []):
                        if behind not in selected:
                            selected.append(behind)
                            queue.append(behind)

        rated = []
        unrouted = 0
        flat = 0
        try:
            for net in selected:
                points = [position(inst, pin) for inst, pin in nets[net]["pins"]]
                points = [point for point in points if point is not None]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                hpwl = (max(xs) - min(xs)) + (max(ys) - min(ys)) if points else 0.0
                length = nets[net]["length"]
                if length is None or length == 0.0:
                    unrouted += 1
                    length = None
                if hpwl <= 0.0:
                    flat += 1
                    continue
                estimate = spanning_tree(points)
                rated.append((net, hpwl, length, estimate))
        except ValueError as error:
            print(f"FAIL {group}: {error}")
            failures += 1
            continue

        if not rated:
            print(f"FAIL {group}: no net with an extent matches the group's registers")
            failures += 1
            continue
        if flat:
            print(f"note: {flat} {group} nets have all pins at one point and are left out")
        if unrouted:
            tree = sum(item[3] for item in rated)
            hpwl_total = sum(item[1] for item in rated)
            mean = sum(item[3] / item[1] for item in rated) / len(rated)
            print(f"{group:16} {len(selected):5d} {unrouted:8d} {'':>10} {hpwl_total:10.0f} {mean:6.3f} "
                  f"{tree / hpwl_total:6.3f}  (spanning-tree estimate)")
            print(f"FAIL {group}: {unrouted} of {len(selected)} nets have no routed wires")
            failures += 1
            continue
        routed_total = sum(item[2] for item in rated)
        hpwl_total = sum(item[1] for item in rated)
        ratios = [item[2] / item[1] for item in rated]
        mean = sum(ratios) / len(ratios)
        print(f"{group:16} {len(selected):5d} {unrouted:8d} {routed_total:10.0f} {hpwl_total:10.0f} {mean:6.3f} "
              f"{routed_total / hpwl_total:6.3f}")
        for net, hpwl, length, _ in sorted(rated, key=lambda item: item[2] / item[1], reverse=True)[:args.worst]:
            print(f"  {length / hpwl:6.2f}  {length:8.1f} um over {hpwl:7.1f} um  {net}")
        if mean < args.limit:
            print(f"PASS {group}: mean routed length over half-perimeter {mean:.3f} (limit {args.limit})")
        else:
            print(f"FAIL {group}: mean routed length over half-perimeter {mean:.3f} (limit {args.limit})")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
