#!/usr/bin/env python3
"""Of a layer named in --allowed, only the drawing, filler and slit datatypes may differ, because the
layer's mask is made from them. Its pin and text datatypes stay outside --allowed on purpose. They draw
and name the ports of the block and of its cells, which keep their places in a metal-only change, so a
difference there means that a port or a cell has moved, and it must fail like a base layer does."""
import argparse
import hashlib
import os
import sys
import time
import traceback

import klayout.db as db
import klayout.lay as lay

MASK_PURPOSES = ("drawing", "filler", "slit")
TILE_SIZE = 200.0


class CheckError(Exception):
    pass


def read_layer_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"no layer table {path}")
    view = lay.LayoutView()
    try:
        view.load_layer_props(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read the layer table {path}: {error}")
    names = {}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        key = (properties.source_layer, properties.source_datatype)
        if not properties.has_children() and min(key) >= 0 and properties.name:
            names.setdefault(key, properties.name)
        node.next()
    if not names:
        raise CheckError(f"the layer table {path} names no layer")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: cannot read it: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top cells, where one is compared")
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        raise CheckError(f"{path}: cells used but not defined: {' '.join(ghosts[:10])}")
    with open(path, "rb") as reader:
        digest = hashlib.sha256(reader.read()).hexdigest()
    return layout, digest


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


# every layer is compared flat, in tiles on a few threads. Labels become small boxes that carry their text
# as a property, so that a label differs when its text or its place does.
def compare_layers(old, new, keys, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = old[0].dbu
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    shapes, labels = {}, {}
    script = []

    # the processor holds no reference to its region and text inputs, so they are kept here until it has run
    inputs = []
    for number, key in enumerate(keys):
        for tag, (layout, indexes) in (("old", old), ("new", new)):
            index = indexes.get(key)
            if index is None:
                inputs += [db.Region(), db.Texts()]
                processor.input(f"{tag}{number}", inputs[-2])
            else:
                iterator = layout.top_cell().begin_shapes_rec(index)
                inputs.append(db.Texts(iterator))
                processor.input(f"{tag}{number}", iterator)
            processor.input(f"{tag}_labels{number}", inputs[-1])
        shapes[key] = db.Region()
        labels[key] = db.Region()
        processor.output(f"shapes{number}", shapes[key])
        processor.output(f"labels{number}", labels[key])
        script.append(f"_output(shapes{number}, old{number} ^ new{number}, true)")
        script.append(f"var old_boxes{number} = old_labels{number}.polygons(1, 1)")
        script.append(f"var new_boxes{number} = new_labels{number}.polygons(1, 1)")
        script.append(f"_output(labels{number}, old_boxes{number}.not(new_boxes{number}, Region.SamePropertiesConstraint) "
                      f"+ new_boxes{number}.not(old_boxes{number}, Region.SamePropertiesConstraint), true)")
    processor.queue(";\n".join(script))
    processor.execute("mask layer comparison")
    for region in list(shapes.values()) + list(labels.values()):
        region.merge()
    return shapes, labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--allowed", default="", help="comma-separated layer names, such as Metal1,Via1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    for path in (args.report, args.table):
        if os.path.exists(path):
            os.remove(path)
    start = time.time()
    names = read_layer_table(args.layers)
    old, old_digest = read_gds(args.old)
    new, new_digest = read_gds(args.new)
    old_top, new_top = old.top_cell().name, new.top_cell().name
    failures = []
    if old_top != new_top:
        failures.append(f"top cell {old_top} in {args.old}, {new_top} in {args.new}")
    if abs(old.dbu - new.dbu) > 1e-12:
        failures.append(f"database unit {old.dbu:g} um in {args.old}, {new.dbu:g} um in {args.new}")
    if failures:
        raise CheckError("; ".join(failures))

    known_layers = {name.split(".")[0] for name in names.values()}
    allowed = [name.strip() for name in args.allowed.split(",") if name.strip()]
    for name in allowed:
        if name not in known_layers:
            failures.append(f"allowed layer {name} is not in the layer table")

    old_keys, new_keys = layer_keys(old), layer_keys(new)
    keys = sorted(set(old_keys) | set(new_keys))
    for key in keys:
        if key not in names:
            failures.append(f"layer {key[0]}/{key[1]} is not in the layer table {args.layers}")
    loaded = time.time()

    shapes, labels = compare_layers((old, old_keys), (new, new_keys), keys, args.threads)
    rows = []
    for key in keys:
        name = names.get(key, "unknown")
        area = shapes[key].area() * old.dbu * old.dbu
        polygons = shapes[key].count()
        label_changes = labels[key].count()
        changed = polygons > 0 or label_changes > 0
        layer, _, purpose = name.partition(".")
        permitted = layer in allowed and purpose in MASK_PURPOSES
        if changed and allowed and not permitted:
            failures.append(f"{name} ({key[0]}/{key[1]}) differs outside the allowed layers: "
                            f"{area:.6f} um2 in {polygons} polygons, {label_changes} labels")
        rows.append((key, name, changed, area, polygons, label_changes))
    elapsed = time.time() - start

    changed_rows = [row for row in rows if row[2]]
    for key, name, changed, area, polygons, label_changes in changed_rows:
        print(f"mask changes: {name} ({key[0]}/{key[1]}) differs: {area:.6f} um2 in {polygons} polygons, {label_changes} labels")
    for failure in failures:
        print(f"mask changes: FAIL {failure}")
    print(f"mask changes: {len(changed_rows)} of {len(rows)} layers differ, read in {loaded - start:.1f} s, "
          f"compared in {elapsed - (loaded - start):.1f} s on {args.threads} threads")
    if failures:
        print("mask changes: FAIL, no list written")
        return 1

    # the list is written only when it passes, so that the hand-off never takes a failed one
    summary = f"{len(changed_rows)} of {len(rows)} layers differ"
    if allowed and changed_rows:
        summary += ", all on allowed layers"
    lines = [
        f"Mask change list of {new_top}",
        "Generated by scripts/mask_changes.py from the two GDS below. Do not edit.",
        "",
        f"Old GDS        {args.old}",
        f"               sha256 {old_digest}",
        f"New GDS        {args.new}",
        f"               sha256 {new_digest}",
        f"Top cell       {new_top} in both",
        f"Database unit  {new.dbu:g} um in both",
        f"Layer names    {args.layers}",
        "Allowed        " + (f"{', '.join(allowed)}, their {', '.join(MASK_PURPOSES[:-1])} and {MASK_PURPOSES[-1]} datatypes"
                             if allowed else "not checked"),
        f"Result         PASS, {summary}",
        "",
        "Changed layers",
        "",
        f"{'name':<22} {'gds':<8} {'XOR area (um2)':>16} {'polygons':>9} {'labels':>7}",
    ]
    lines += [f"{name:<22} {key[0]}/{key[1]:<{7 - len(str(key[0]))}} {area:>16.6f} {polygons:>9} {label_changes:>7}"
              for key, name, changed, area, polygons, label_changes in changed_rows]
    if not changed_rows:
        lines.append("none")
    else:
        lines += ["", "Labels counts the places at which the labels differ, so that a moved label counts twice."]
    lines += ["", "Unchanged layers", ""]
    lines += [f"{name:<22} {key[0]}/{key[1]}" for key, name, changed, *_ in rows if not changed]
    with open(args.report, "w") as writer:
        writer.write("\n".join(lines) + "\n")
    with open(args.table, "w") as writer:
        writer.write(f"# generated by scripts/mask_changes.py from {args.old} and {args.new}\n")
        writer.write("layer\tdatatype\tname\tstatus\txor_area_um2\txor_polygons\tlabel_differences\n")
        for key, name, changed, area, polygons, label_changes in rows:
            status = "changed" if changed else "unchanged"
            writer.write(f"{key[0]}\t{key[1]}\t{name}\t{status}\t{area:.6f}\t{polygons}\t{label_changes}\n")
    print(f"mask changes: PASS, {summary}, list in {args.report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"mask changes: FAIL {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"mask changes: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
