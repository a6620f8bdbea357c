# Release 2.0: the 48-tap derivative on an outline of its own, from the 1.3 sources with eco/t48.patch,
# judged with its own locked limits
include = ["signoff/loop_canceller_t48.limits.toml", "signoff/loop_canceller.common.toml"]
design = "build/t48/copy/design.json"

[files]
synth = "build/t48/flow/synth/loop_canceller_t48.v"
def = "build/t48/flow/6_final.def"
gds = "build/t48/flow/6_final.gds"
