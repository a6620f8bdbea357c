#!/usr/bin/env python3
# Bad inputs of handoff-sign for a recording run: a clone of the checkout's commit whose run table is
# changed as named, views whose manifest says they were written from that clone's clean tree, and the
# log and report of a passing run that read the views' database and holds the given figures.
#   signoff_record_rows.py VIEWS CLONE RUN NAME CASE
# CASE own: the rows of NAME rewritten with the run's figures (a recording run's own record)
# CASE other: one row of another configuration changed
# CASE wrong: the rows of NAME rewritten, one with a value that the run did not measure
import csv
import io
import json
import os
import subprocess
import sys

views, clone, run, name, case = sys.argv[1:6]
table = os.path.join(clone, "runs", "signoff.csv")

subprocess.run(["git", "clone", "-q", "--shared", ".", clone], check=True)
with open(table) as handle:
    rows = list(csv.reader(handle))
figures = {figure: float(value) for row_name, figure, value in rows[1:] if row_name == name}
if not figures:
    sys.exit(f"signoff_record_rows: {table} has no rows of {name}")
figures = {figure: value * 1.01 for figure, value in figures.items()}
changed = []
for row in rows[1:]:
    if case in ("own", "wrong") and row[0] == name:
        row[2] = f"{figures[row[1]]:g}"
        changed.append(row[1])
if case == "wrong":
    row = next(row for row in rows[1:] if row[0] == name)
    row[2] = f"{figures[row[1]] * 2:g}"
if case == "other":
    row = next(row for row in rows[1:] if row[0] != name)
    row[2] = f"{float(row[2]) * 1.01:g}"
    changed.append(f"{row[0]} {row[1]}")
text = io.StringIO()
csv.writer(text, lineterminator="\n").writerows(rows)
with open(table, "w") as handle:
    handle.write(text.getvalue())

# the manifest as written from the clone's clean tree, replaced rather than rewritten (the views are linked)
manifest = os.path.join(views, "manifest.txt")
commit = subprocess.run(["git", "-C", clone, "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
with open(manifest) as handle:
    lines = handle.read().splitlines()
inputs = {}
section = None
for number, line in enumerate(lines):
    if line.startswith("commit: "):
        lines[number] = f"commit: {commit}"
    elif line.startswith("tree: "):
        lines[number] = "tree: clean"
    elif line in ("database", "views"):
        section = line
    elif section == "database" and line:
        digest, _, path = line.split("  ")
        inputs[path] = digest
with open(manifest + ".new", "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(manifest + ".new", manifest)

os.makedirs(run, exist_ok=True)
with open(os.path.join(run, "report.json"), "w") as handle:
    json.dump({"name": name, "verdict": "PASS", "figures": figures, "inputs": inputs}, handle)
with open(os.path.join(run, "run.log"), "w") as handle:
    handle.write(f"SIGNOFF PASS {name}: a recording run\n")
with open(os.path.join(run, "run.status"), "w") as handle:
    handle.write("0\n")
print(f"signoff_record_rows: {case}: {len(changed)} rows changed in {table}")
