#!/usr/bin/env python3
# Writes a copy of a DEF with spare groups in which one input on the second tie net of a group moves
# to the first, so that the first tie cell drives nine inputs. The spare list and the reach report
# must both fail on it.
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--group", default="01")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.def_path) as handle:
        lines = handle.readlines()
    nets = {}
    for number, line in enumerate(lines):
        match = re.match(rf"\s*- (\S+) \( spare_{args.group}_tie([12]) L_LO \)", line)
        if match:
            if " + USE SIGNAL ;" not in line:
                sys.exit(f"spare_tie_overloaded: the net {match.group(1)} spans more than one line")
            nets[match.group(2)] = number
    if set(nets) != {"1", "2"}:
        sys.exit(f"spare_tie_overloaded: no tie nets 1 and 2 of group {args.group} in {args.def_path}")

    second = lines[nets["2"]]
    moved = re.findall(r"\( (spare_\S+) (\w+) \)", second)[-1]
    lines[nets["2"]] = second.replace(f" ( {moved[0]} {moved[1]} )", "", 1)
    lines[nets["1"]] = lines[nets["1"]].replace(" + USE SIGNAL ;", f" ( {moved[0]} {moved[1]} ) + USE SIGNAL ;", 1)
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"spare_tie_overloaded: {moved[0]}/{moved[1]} moved to spare_{args.group}_tie1")


if __name__ == "__main__":
    main()
