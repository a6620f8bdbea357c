#!/usr/bin/env python3
"""The patched copy of a functional ECO: made from the checkout and a patch, and checked self-contained.

make:  copies the sources that the design file, the file list, the bench and the cases use into the copy,
       applies the patches there in the order given (patch -p1; a later release's patch is made on the copy
       of the one before) and points every path that they name into the copy.
check: resolves every path that the copy's file list, design file and bench sources name, the file list as
       the synthesis script does (as written when it exists from the project's root, else beside the list),
       and fails where one lies outside the copy or does not exist.
"""
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

# what the copy holds: the sources that the design file names and the bench reads
COPIED = ['rtl', 'tb', 'model', 'tests/cases', 'design.json', 'doc/specification.rst', 'flow/settings.tcl', 'flow/outline.tcl',
          'constraints']
FILE_LIST = 'rtl/files.f'
# string literals of the bench that name a folder of the project
BENCH_PATH = re.compile(r'"((?:tests|rtl|tb|model)/[^"]*)"')


def design_paths(design):
    """Every path in a design file, with the key that names it."""
    found = []
    for key in ('files', 'inc'):
        found += [(key, path) for path in design.get(key) or []]
    bench = design.get('bench') or {}
    for key in ('files', 'inc', 'data'):
        found += [('bench.' + key, path) for path in bench.get(key) or []]
    for key in ('spec', 'model'):
        if design.get(key):
            found.append((key, design[key]))
    flow = design.get('flow') or {}
    if flow.get('config'):
        found.append(('flow.config', flow['config']))
    found += [('flow.sdc', path) for path in flow.get('sdc') or []]
    return found


def rebase(path, prefix):
    return path if path.startswith(prefix + '/') else prefix + '/' + path


def make(args):
    copy = os.path.normpath(args.copy)
    if os.path.isabs(copy) or copy.startswith('..'):
        sys.exit('eco_copy: the copy must be a folder below the project root, named relative to it')
    # the copied sources are replaced; what the copy's build wrote beside them stays, and each of its
    # stages reruns when the content of its inputs changes
    os.makedirs(copy, exist_ok=True)
    for item in COPIED:
        target = os.path.join(copy, item)
        if os.path.isdir(target):
            shutil.rmtree(target)
        elif os.path.exists(target):
            os.remove(target)
        os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
        if os.path.isdir(item):
            shutil.copytree(item, target)
        else:
            shutil.copy2(item, target)
    digests = []
    for number, name in enumerate(args.patch):
        with open(name, 'rb') as handle:
            patch = handle.read()
        result = subprocess.run(['patch', '-p1', '--no-backup-if-mismatch', '-s', '-d', copy], input=patch)
        if result.returncode != 0:
            on = 'the checkout' if number == 0 else 'the checkout with ' + ', '.join(args.patch[:number])
            sys.exit(f'eco_copy: {name} does not apply to {on}')
        digests.append((name, hashlib.sha256(patch).hexdigest()))

    # the file list, the design file and the bench name files inside the copy
    list_path = os.path.join(copy, FILE_LIST)
    lines = []
    with open(list_path) as handle:
        for line in handle.read().splitlines():
            text = line.strip()
            if text and not text.startswith(('#', '//', '+')):
                line = rebase(text, copy)
            elif text.startswith('+incdir+'):
                line = '+incdir+' + rebase(text[len('+incdir+'):], copy)
            lines.append(line)
    with open(list_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    design_path = os.path.join(copy, 'design.json')
    with open(design_path) as handle:
        design = json.load(handle)
    for key in ('files', 'inc'):
        design[key] = [rebase(p, copy) for p in design.get(key) or []]
    bench = design.get('bench') or {}
    for key in ('files', 'inc', 'data'):
        bench[key] = [rebase(p, copy) for p in bench.get(key) or []]
    for key in ('spec', 'model'):
        if design.get(key):
            design[key] = rebase(design[key], copy)
    flow = design.get('flow') or {}
    if flow.get('config'):
        flow['config'] = rebase(flow['config'], copy)
    flow['sdc'] = [rebase(p, copy) for p in flow.get('sdc') or []]
    with open(design_path, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')

    for root, _, names in os.walk(os.path.join(copy, 'tb')):
        for name in names:
            path = os.path.join(root, name)
            with open(path) as handle:
                text = handle.read()
            new = BENCH_PATH.sub(lambda m: '"' + rebase(m.group(1), copy) + '"', text)
            if new != text:
                with open(path, 'w') as handle:
                    handle.write(new)

    head = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True).stdout.strip() or 'unknown'
    with open(os.path.join(copy, 'COPY.txt'), 'w') as handle:
        handle.write(f'patched copy made by scripts/eco_copy.py from commit {head}\n')
        for name, digest in digests:
            handle.write(f'patch {name} sha256 {digest}\n')
    made = ', '.join(f'{name} ({digest[:8]})' for name, digest in digests)
    print(f'eco_copy: {copy} made from {made}')


def resolve_list_entry(line, list_dir):
    """As the synthesis script reads a file list: the path as written if it exists, else beside the list."""
    if os.path.exists(line):
        return line
    return os.path.join(list_dir, os.path.basename(line))


def check(args):
    copy = os.path.realpath(args.copy)
    failures = []
    checked = 0

    def judge(where, path):
        nonlocal checked
        checked += 1
        real = os.path.realpath(path)
        if not os.path.exists(real):
            failures.append(f'{where}: {path} does not exist')
        elif os.path.commonpath([real, copy]) != copy:
            failures.append(f'{where}: {path} resolves to {real}, outside the copy')

    list_path = os.path.join(args.copy, FILE_LIST)
    if not os.path.isfile(list_path):
        failures.append(f'{FILE_LIST}: missing in {args.copy}')
    else:
        with open(list_path) as handle:
            for number, line in enumerate(handle.read().splitlines(), 1):
                text = line.strip()
                if not text or text.startswith(('#', '//')):
                    continue
                if text.startswith('+incdir+'):
                    judge(f'{FILE_LIST}:{number}', text[len('+incdir+'):])
                elif text.startswith('+'):
                    failures.append(f'{FILE_LIST}:{number}: option {text} is not read')
                else:
                    judge(f'{FILE_LIST}:{number}', resolve_list_entry(text, os.path.dirname(list_path)))

    design_path = os.path.join(args.copy, 'design.json')
    if not os.path.isfile(design_path):
        failures.append(f'design.json: missing in {args.copy}')
    else:
        with open(design_path) as handle:
            design = json.load(handle)
        paths = design_paths(design)
        if not paths:
            failures.append('design.json: names no file')
        for key, path in paths:
            judge(f'design.json {key}', path)
        bench_files = [p for k, p in paths if k == 'bench.files']
        for folder in [p for k, p in paths if k == 'bench.inc']:
            if os.path.isdir(folder):
                bench_files += [os.path.join(folder, n) for n in sorted(os.listdir(folder))
                                if n.endswith(('.sv', '.svh', '.v', '.vh'))]
        for source in sorted(set(bench_files)):
            if not os.path.isfile(source):
                continue
            with open(source) as handle:
                for number, line in enumerate(handle, 1):
                    for match in re.finditer(r'"([^"\s%/][^"\s%]*/[^"\s%]*)"', line):
                        judge(f'{source}:{number}', match.group(1))

    for line in failures:
        print('FAIL eco copy ' + line)
    if failures:
        print(f'eco copy: {len(failures)} of {checked} paths are not inside {args.copy}')
        return 1
    print(f'eco copy: all {checked} paths resolve inside {args.copy}')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest='command', required=True)
    one = sub.add_parser('make')
    one.add_argument('--patch', required=True, action='append', help='once a patch, in order')
    one.add_argument('--copy', required=True)
    two = sub.add_parser('check')
    two.add_argument('--copy', required=True)
    args = parser.parse_args()
    if args.command == 'make':
        make(args)
        return 0
    return check(args)


if __name__ == '__main__':
    sys.exit(main())
