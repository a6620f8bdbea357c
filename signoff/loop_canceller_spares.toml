# Release 1.2: spare groups in the signed 1.1 layout, judged with the same locked limits
include = ["signoff/loop_canceller.limits.toml", "signoff/loop_canceller.common.toml", "signoff/loop_canceller.t32.toml"]
design = "build/eco/clip_count/design.json"

[files]
synth = "build/eco/clip_count/synth/loop_canceller.v"
def = "build/spares/layout/6_final.def"
gds = "build/spares/layout/6_final.gds"

# the 1.1 final layout stays as released; the spares only add cells and tie nets
[frozen]
start = "build/eco/clip_count/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*_sdfrbpq_1_*", "spare_*_slgcp_1_*"]
reason = "spare flops and clock gates, which the clock tree and logic checks count as added sinks and registers; every input of each is tied low by its group's tie cells and its output is open, so none is clocked or read"

# no released cell moved, resized or removed, every planned spare added, and the nets routed again
# within twice the estimate that scripts/spare_estimate.py writes before the layout stage (1,006).
# The plan places 1,184 cells; the cells_added figure leaves out a cell with no net, which the 37 spare
# tiehi cells with their outputs open are, so it must read 1,184 - 37. The stage itself fails unless it
# added all 1,184.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 1147
max = 1147

[[goal]]
figure = "nets_rerouted"
max = 2012
