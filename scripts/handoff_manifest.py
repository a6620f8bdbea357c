#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys
import tomllib

MANIFEST = "manifest.txt"
TITLE = "{} hand-off views"
TOP = "loop_canceller"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


REPOSITORY = "."
RECORD = "runs/signoff.csv"


def git(*words):
    return subprocess.run(["git", "-C", REPOSITORY, *words], check=True, capture_output=True, text=True).stdout


# True when every changed line of the run table is a row of this run's configuration that holds the
# run's own figure, as a recording run writes them
def own_record(name, figures):
    changed = [line for line in git("diff", "HEAD", "-U0", "--", RECORD).splitlines()
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    if not changed:
        return False
    for line in changed:
        words = line[1:].split(",")
        if len(words) != 3 or words[0] != name:
            return False
        if line[0] == "+":
            try:
                value = float(words[2])
            except ValueError:
                return False
            figure = figures.get(words[1])
            if not isinstance(figure, (int, float)) or abs(value - figure) > 1e-5 * max(abs(figure), 1e-9):
                return False
    return True


# the commit, and 'clean' or a fingerprint of the uncommitted changes. A recording run writes its
# figures into the run table before the views are signed, so those rows alone leave the tree clean.
def tree_state(record=None):
    commit = git("rev-parse", "HEAD").strip()
    status = git("status", "--porcelain", "--untracked-files=all")
    if not status:
        return commit, "clean", None
    if record and status.splitlines() == [f" M {RECORD}"] and own_record(*record):
        return commit, "clean", f"{RECORD} holds the rows of {record[0]} that the run recorded"
    changes = hashlib.sha256((status + git("diff", "HEAD")).encode()).hexdigest()
    return commit, f"uncommitted changes {changes}", None


def database(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    files = settings.get("files", {})
    if not files:
        raise SystemExit(f"handoff-manifest: {config} has no [files]")
    found = {key: path for key, path in files.items()}
    # an ECO's start layout, the released database it was made from
    start = settings.get("frozen", {}).get("start")
    if start:
        found["frozen.start"] = start
    return found


def view_files(views):
    names = sorted(name for name in os.listdir(views) if name != MANIFEST)
    if not names:
        raise SystemExit(f"handoff-manifest: {views} holds no views")
    return {name: sha256(os.path.join(views, name)) for name in names}


def save(path, fields, database_sums, view_sums):
    lines = [TITLE.format(TOP), ""]
    lines += [f"{key}: {value}" for key, value in fields.items()]
    lines += ["", "database"]
    lines += [f"{digest}  {key}  {path}" for key, (path, digest) in database_sums.items()]
    lines += ["", "views"]
    lines += [f"{digest}  {name}" for name, digest in view_sums.items()]
    # a new file rather than a rewrite, so that a linked copy of the views keeps its own
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def parse(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != TITLE.format(TOP):
        raise SystemExit(f"handoff-manifest: {path} is no manifest")
    fields, database_sums, view_sums = {}, {}, {}
    section = "fields"
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        if line in ("database", "views"):
            section = line
            continue
        words = line.split("  ")
        if section == "fields" and ": " in line:
            key, value = line.split(": ", 1)
            fields[key] = value
        elif section == "database" and len(words) == 3:
            database_sums[words[1]] = (words[2], words[0])
        elif section == "views" and len(words) == 2:
            view_sums[words[1]] = words[0]
        else:
            raise SystemExit(f"handoff-manifest: {path}:{number}: unread line: {line}")
    for key in ("commit", "tree", "written", "built from"):
        if key not in fields:
            raise SystemExit(f"handoff-manifest: {path} has no '{key}'")
    return fields, database_sums, view_sums


def write(arguments):
    files = database(arguments.config)
    if arguments.source not in files.values():
        raise SystemExit(f"handoff-manifest: the views come from {arguments.source}, which {arguments.config} [files] does not name")
    commit, tree, _ = tree_state()
    fields = {
        "signed off": "no, written by make handoff outside make signoff",
        "commit": commit,
        "tree": tree,
        "written": utc(datetime.datetime.now().timestamp()),
        "built from": arguments.source,
    }
    if arguments.release:
        fields["release"] = arguments.release
    for number, patch in enumerate(arguments.patch or []):
        with open(patch, "rb") as handle:
            key = "patch" if number == 0 else f"patch {number + 1}"
            fields[key] = f"{patch} sha256 {hashlib.sha256(handle.read()).hexdigest()}"
    for number, eco in enumerate(arguments.eco or []):
        with open(eco, "rb") as handle:
            key = "eco" if number == 0 else f"eco {number + 1}"
            fields[key] = f"{eco} sha256 {hashlib.sha256(handle.read()).hexdigest()}"
    for base in arguments.base:
        release, _, path = base.partition("=")
        if not release or not path:
            raise SystemExit(f"handoff-manifest: --base {base} is not RELEASE=DEF")
        fields[f"base {release}"] = f"{path} sha256 {sha256(path)}"
    fields["configuration"] = arguments.config
    database_sums = {key: (path, sha256(path)) for key, path in files.items()}
    save(os.path.join(arguments.views, MANIFEST), fields, database_sums, view_files(arguments.views))
    print(f"handoff-manifest: {len(os.listdir(arguments.views)) - 1} views, not signed off")


def sign(arguments):
    manifest = os.path.join(arguments.views, MANIFEST)
    fields, database_sums, view_sums = parse(manifest)
    refusals = []

    # the views and the database as they were when the views were written
    current = view_files(arguments.views)
    for name in sorted(set(current) | set(view_sums)):
        if current.get(name) != view_sums.get(name):
            refusals.append(f"view {name} changed since the views were written")
    files = database(arguments.config)
    for key, path in files.items():
        recorded = database_sums.get(key)
        if recorded is None or recorded[0] != path:
            refusals.append(f"[files] {key} = {path} is not the database recorded with the views")
        elif sha256(path) != recorded[1]:
            refusals.append(f"{path} changed since the views were written")

    # the database that the sign-off run read
    with open(arguments.report) as handle:
        report = json.load(handle)

    figures = report.get("figures")
    record = (report.get("name"), figures) if isinstance(figures, dict) and report.get("name") else None
    commit, tree, record_note = tree_state(record)
    if (commit, tree) != (fields["commit"], fields["tree"]):
        refusals.append(f"the views were written at {fields['commit']} ({fields['tree']}), the tree is now {commit} ({tree})")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise SystemExit(f"handoff-manifest: {arguments.report} has no inputs")
    source = fields["built from"]
    if source not in inputs:
        refusals.append(f"the sign-off run did not read {source}, which the views come from")
    for key, (path, digest) in database_sums.items():
        if path in inputs and inputs[path] != digest:
            refusals.append(f"the sign-off run read another {path} (sha256 {inputs[path]})")

    # verdict: the last line of the run's log and its exit status
    with open(arguments.run_log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    verdict = lines[-1] if lines else ""
    with open(arguments.run_status) as handle:
        status = handle.read().strip()
    if not verdict.startswith("SIGNOFF "):
        refusals.append(f"{arguments.run_log} ends without a verdict")
    elif verdict.split()[1] != report.get("verdict"):
        refusals.append(f"{arguments.report} ({report.get('verdict')}) is not from the run that ended with '{verdict}'")

    reasons = list(refusals)
    if not verdict.startswith("SIGNOFF PASS") or status != "0":
        reasons.append(f"the run ended with {' '.join(verdict.split()[:2]) or 'no verdict'} and exit status {status}")
    if tree != "clean":
        reasons.append("the tree had uncommitted changes")
    fields.update({
        "signed off": "yes" if not reasons else "no, " + "; ".join(reasons),
        "sign-off run": arguments.run_log,
        "sign-off report": arguments.report,
        "verdict": verdict or "none",
        "exit status": status,
        "run date": utc(os.path.getmtime(arguments.run_log)),
        "signed": utc(datetime.datetime.now().timestamp()),
    })
    if record_note:
        fields["tree at signing"] = f"clean but for the run's record ({record_note})"
    save(manifest, fields, database_sums, view_sums)

    for reason in refusals:
        print(f"FAIL handoff-sign: {reason}")
    print(f"handoff-sign: signed off: {fields['signed off']}")
    return 0 if not reasons else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "sign"))
    parser.add_argument("--views", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--source", help="the database file that the views were written from (write)")
    parser.add_argument("--release", help="the release that the views belong to (write)")
    parser.add_argument("--eco", action="append", help="a patch that the layout carries, in the order made (write)")
    parser.add_argument("--patch", action="append", help="a source patch that the block's copy carries, in order (write)")
    parser.add_argument("--repository", default=".", help="the checkout whose commit and tree the manifest names")
    parser.add_argument("--base", action="append", default=[], metavar="RELEASE=DEF",
                        help="a released layout that this one was made from (write)")
    parser.add_argument("--run-log", help="log of the sign-off run (sign)")
    parser.add_argument("--run-status", help="file with the run's exit status (sign)")
    parser.add_argument("--report", help="report.json of the sign-off run (sign)")
    parser.add_argument("--top", default="loop_canceller", help="the block's top module")
    arguments = parser.parse_args()
    global TOP, REPOSITORY
    TOP = arguments.top
    REPOSITORY = arguments.repository
    if arguments.action == "write":
        if not arguments.source:
            parser.error("write needs --source")
        write(arguments)
        return 0
    for option in ("run_log", "run_status", "report"):
        path = getattr(arguments, option)
        if not path:
            parser.error(f"sign needs --{option.replace('_', '-')}")
        if not os.path.isfile(path):
            print(f"FAIL handoff-sign: no {path}; the views stay unsigned")
            return 1
    return sign(arguments)


if __name__ == "__main__":
    sys.exit(main())
