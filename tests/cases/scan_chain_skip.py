#!/usr/bin/env python3
# Writes a copy of a stitched netlist in which one flop of one chain is bypassed, so that the chain
# is one flop shorter than the scan report says. The scan shift simulation must fail on it.
import argparse
import re
import sys


def read_instances(text):
    instances = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S))
        instances.append({"master": match.group(1), "name": match.group(2), "pins": pins,
                          "span": match.span(3)})
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=300)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = read_instances(text)
    scan_loads = {}
    buffer_loads = {}
    for instance in instances:
        pins = instance["pins"]
        if "SCD" in pins:
            scan_loads.setdefault(pins["SCD"], []).append(instance)
        if instance["master"].startswith(("sg13g2_buf_", "sg13g2_inv_")):
            buffer_loads.setdefault(pins["A"], []).append(instance)

    # the flop that a net reaches on its scan pin, through the repair's buffers and inverter pairs
    def next_flop(net):
        pending = [net]
        while pending:
            current = pending.pop()
            if current in scan_loads:
                return scan_loads[current][0], current
            for buffer in buffer_loads.get(current, []):
                pending.append(buffer["pins"].get("X", buffer["pins"].get("Y")))
        return None, None

    chain = []
    net = f"scan_in[{args.chain}]"
    while len(chain) <= args.position + 1:
        flop, reached = next_flop(net)
        if flop is None:
            print(f"chain {args.chain} ends after {len(chain)} flops", file=sys.stderr)
            return 1
        chain.append((flop, reached))
        net = flop["pins"]["Q"]

    skipped, skipped_net = chain[args.position]
    target, _ = chain[args.position + 1]
    start, end = target["span"]
    pins = re.sub(r"\.SCD\(\s*.*?\s*\)", lambda _: f".SCD({skipped_net} )", text[start:end], flags=re.S)
    with open(args.output, "w") as output:
        output.write(text[:start] + pins + text[end:])
    print(f"chain {args.chain}: {target['name']} now follows the flop ahead of {skipped['name']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
