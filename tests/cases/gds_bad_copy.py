#!/usr/bin/env python3
# Bad inputs of the mask change list: a copy of a GDS with one standard cell moved by one site, or with a
# box on a layer and datatype that the kit does not name.
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--output", required=True)
change = parser.add_mutually_exclusive_group(required=True)
change.add_argument("--move-cell", metavar="MASTER")
change.add_argument("--add-layer", metavar="LAYER/DATATYPE")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--site", default="CoreSite")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

if args.move_cell:
    width = None
    for path in args.lef:
        with open(path) as reader:
            site = re.search(rf"^SITE\s+{re.escape(args.site)}\s*$(.*?)^END\s+{re.escape(args.site)}", reader.read(), re.S | re.M)
        if site:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY", site.group(1))
            width = float(size.group(1)) if size else None
            break
    if width is None:
        sys.exit(f"gds_bad_copy: no site {args.site} with a size in {' '.join(args.lef)}")

    # the lowest, then westmost, instance of the master
    instances = [instance for instance in top.each_inst() if instance.cell.name == args.move_cell]
    if not instances:
        sys.exit(f"gds_bad_copy: no instance of {args.move_cell} in {args.gds}")
    instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dtrans.disp
    top.transform(instance, db.DTrans(width, 0.0))
    print(f"gds_bad_copy: {args.move_cell} at ({before.x:g}, {before.y:g}) moved {width:g} um east in {args.output}")
else:
    layer, datatype = (int(value) for value in args.add_layer.split("/"))
    box = top.bbox().center()
    side = int(round(1.0 / layout.dbu))
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(box.x, box.y, box.x + side, box.y + side))
    print(f"gds_bad_copy: box of 1 um2 on {layer}/{datatype} at the centre of {top.name} in {args.output}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
