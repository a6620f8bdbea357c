#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)\w*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=9)
    args = parser.parse_args()
    problems = []
    for path in (args.report, args.netlist):
        try:
            open(path).close()
        except OSError as error:
            print(f"scan chains: {error}", file=sys.stderr)
            return 1

    lengths = {}
    with open(args.report) as report:
        for line in report:
            match = re.match(r"scan: chain (\d+) (\S+) (\d+) flops$", line.strip())
            if not match:
                continue
            chain = int(match.group(1))
            if chain in lengths:
                problems.append(f"chain {chain} reported twice")
            lengths[chain] = int(match.group(3))
    for chain in range(args.chains):
        if lengths.get(chain, 0) <= 0:
            problems.append(f"no length for chain {chain} in {args.report}")
    extra = sorted(set(lengths) - set(range(args.chains)))
    if extra:
        problems.append(f"chains {extra} beyond the expected {args.chains}")

    flops = 0
    cells = 0
    other = {}
    with open(args.netlist) as netlist:
        for line in netlist:
            match = re.match(r"\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", line)
            if not match:
                continue
            cells += 1
            master = match.group(1)
            if master in SCAN_FLOPS:
                flops += 1
            elif SEQUENTIAL.match(master) and master != "sg13g2_slgcp_1":
                other[master] = other.get(master, 0) + 1
    if cells == 0:
        problems.append(f"no cell instance found in {args.netlist}")
    for master, count in sorted(other.items()):
        problems.append(f"{count} instances of {master}, which is no scan flop")
    total = sum(lengths.values())
    if total != flops:
        problems.append(f"the chains hold {total} flops and the netlist has {flops} scan flops")

    if problems:
        for problem in problems:
            print(f"scan chains: {problem}", file=sys.stderr)
        return 1
    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(args.chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
