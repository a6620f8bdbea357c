# Release 1.1: the clip_count ECO on the signed 1.0 layout, judged with the same locked limits
include = ["signoff/loop_canceller.limits.toml", "signoff/loop_canceller.common.toml"]
design = "build/eco/clip_count/design.json"

[files]
synth = "build/eco/clip_count/synth/loop_canceller.v"
def = "build/eco/clip_count/layout/6_final.def"
gds = "build/eco/clip_count/layout/6_final.gds"

# the 1.0 final layout stays as released but for the cones that the ECO replaces
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "to be filled from the ECO's cone list"

# no 1.0 cell moved, and the ECO's size within twice its estimate
[[goal]]
figure = "cells_moved"
max = 0
