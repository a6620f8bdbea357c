#!/usr/bin/env python3
"""Writes the inputs of congestion-picture-fails: a small global-route congestion report, the router's final
table in a stage log, a die and a plain picture, first as a consistent pair and then as bad inputs.

Generated on each run into the folder given; nothing here is taken from a layout.
Cases (folder name, what is wrong):
  good       two overflowing edges (2 + 3 tracks), and the log's total of 5
  clear      no report and a total of 0, as the router leaves it when nothing overflows
  disagree   the same report, a log whose total is 6
  missing    no report, a log whose total is 5
  shortened  the report cut inside its last entry
  unparsed   a line that is no part of an entry between the two entries
  notable    a log without the final congestion table
"""
import os
import subprocess
import sys

ENTRIES = [
    ("Horizontal", ["u_filter.g_tap[3].acc[7]", "net1234"], 12, 14, 2, (100.0, 200.0, 110.5, 210.5)),
    ("Vertical", ["clknet_3_1_0_core_clk", "_0815_"], 10, 13, 3, (400.0, 50.0, 410.5, 60.5)),
]


def entry_text(direction, nets, capacity, usage, overflow, box):
    sources = " ".join(f"net:{net}" for net in nets)
    return (f"violation type: {direction} congestion\n"
            f"\tsrcs: {sources}\n"
            f"\tcomment: capacity:{capacity} usage:{usage} overflow:{overflow}\n"
            f"\tbbox = ({box[0]:.1f}, {box[1]:.1f}) - ({box[2]:.1f}, {box[3]:.1f}) on Layer Metal3\n")


def log_text(total):
    return ("[INFO] global route starts\n"
            "Final congestion report:\n"
            "Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow\n"
            "---------------------------------------------------------------------------------------\n"
            f"Metal2            1000           900          90.00%             0 /  0 / {total}\n"
            f"Total             1000           900          90.00%             0 /  0 / {total}\n"
            "[INFO] global route ends\n")


def write(folder, name, text):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def main():
    if len(sys.argv) != 2:
        print("usage: congestion_report_cases.py FOLDER")
        return 2
    root = sys.argv[1]
    report = "".join(entry_text(*entry) for entry in ENTRIES)
    die = "VERSION 5.8 ;\nDESIGN case ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 500000 300000 ) ;\nCOMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n"
    cases = {
        "good": (report, 5),
        "clear": (None, 0),
        "disagree": (report, 6),
        "missing": (None, 5),
        "shortened": (report[:report.rindex("\tbbox")], 5),
        "unparsed": (entry_text(*ENTRIES[0]) + "\tnote: a line that belongs to no entry\n" + entry_text(*ENTRIES[1]), 5),
        "notable": (report, None),
    }
    for name, (text, total) in cases.items():
        folder = os.path.join(root, name)
        os.makedirs(folder, exist_ok=True)
        if text is not None:
            write(folder, "congestion.rpt", text)
        write(folder, "route.log", log_text(total) if total is not None else "[INFO] global route starts\n[INFO] global route ends\n")
        write(folder, "layout.def", die)
    subprocess.run(["convert", "-size", "500x300", "xc:gray", os.path.join(root, "layout.png")], check=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
