#!/usr/bin/env python3
"""Red marks over the ECO picture at the added cells, each at least 4 pixels wide."""
import subprocess
import sys

marks, picture, output = sys.argv[1:4]
die, cells = None, []
with open(marks) as handle:
    for line in handle:
        words = line.split()
        if words[0] == 'die':
            die = [float(w) for w in words[1:5]]
        elif words[0] == 'cell':
            cells.append([float(w) for w in words[1:5]])
if die is None or not cells:
    sys.exit(f'eco_picture_marks: {marks} has no die or no cells')
size = subprocess.run(['identify', '-format', '%w %h', picture], capture_output=True, text=True, check=True).stdout.split()
width, height = int(size[0]), int(size[1])
scale_x = width / (die[2] - die[0])
scale_y = height / (die[3] - die[1])
draw = []
for x0, y0, x1, y1 in cells:
    left = (x0 - die[0]) * scale_x
    right = max((x1 - die[0]) * scale_x, left + 4)
    top = height - (y1 - die[1]) * scale_y
    bottom = max(height - (y0 - die[1]) * scale_y, top + 4)
    draw.append(f'rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}')
subprocess.run(['convert', picture, '-fill', 'red', '-stroke', 'red', '-draw', ' '.join(draw), output], check=True)
print(f'eco_picture_marks: {len(cells)} cells marked in {output}')
