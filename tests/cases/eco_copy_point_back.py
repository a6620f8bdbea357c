#!/usr/bin/env python3
"""Bad input of make eco-copy-fails: one line of a patched copy's file list named back at the checkout."""
import sys

file_list, name, target = sys.argv[1:4]
with open(file_list) as handle:
    lines = handle.read().splitlines()
hits = [i for i, line in enumerate(lines) if line.strip().endswith('/' + name)]
if len(hits) != 1:
    sys.exit(f'eco_copy_point_back: {len(hits)} lines of {file_list} end in {name}')
lines[hits[0]] = target
with open(file_list, 'w') as handle:
    handle.write('\n'.join(lines) + '\n')
print(f'eco_copy_point_back: {file_list}:{hits[0] + 1} now names {target}')
