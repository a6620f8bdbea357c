#!/usr/bin/env python3
# Writes a copy of a spare list in which the first spare buf_4 names another tie cell of its group on
# its input. The metal-only trial must refuse the list before it rewires anything.
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", dest="list_path", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.list_path) as handle:
        lines = handle.read().splitlines()
    rows = [line.split("\t") for line in lines[2:]]
    buffers = [row for row in rows if row[1] == "buf_4" and row[2] == "spare"]
    if not buffers:
        sys.exit(f"spare_list_wrong_tie: no spare buf_4 in {args.list_path}")
    target = buffers[0]
    if not target[7].startswith("A="):
        sys.exit(f"spare_list_wrong_tie: {target[0]} has inputs '{target[7]}'")
    tie = target[7][2:]
    ties = sorted(row[0] for row in rows if row[2] == "tie" and row[6] == target[6] and row[1] == "tielo")
    if len(ties) < 2:
        sys.exit(f"spare_list_wrong_tie: group {target[6]} has fewer than two tie cells")
    other = ties[(ties.index(tie) + 1) % len(ties)]
    target[7] = f"A={other}"

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines[:2] + ["\t".join(row) for row in rows]) + "\n")
    print(f"spare_list_wrong_tie: {target[0]} names {other} in place of {tie}")


if __name__ == "__main__":
    main()
