# Release 1.3: the read-and-clear views, a metal-only change of the signed 1.2 spare layout, judged with the
# same locked limits
include = ["signoff/loop_canceller.limits.toml", "signoff/loop_canceller.common.toml", "signoff/loop_canceller.t32.toml"]
design = "build/eco/read_clear/design.json"

[files]
synth = "build/eco/read_clear/synth/loop_canceller.v"
def = "build/read_clear/layout/6_final.def"
gds = "build/read_clear/layout/6_final.gds"

# the 1.2 final layout stays as released in its base layers; the change is in Metal1 to Metal5 and Via1 to
# Via4 alone
[frozen]
start = "build/spares/layout/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# No cell is added, removed, moved or resized. The patch gives no spare tiehi a net (it ties a spare input
# that it does not use to one of the gate's own used inputs), so sign-off, which counts a cell with no net
# as absent, counts no cell added. Nets routed again stay within twice the estimate that
# scripts/read_clear_patch.py writes before the layout stage (237).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 474
