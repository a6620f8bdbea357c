include = ["signoff/loop_canceller.limits.toml", "signoff/loop_canceller.common.toml", "signoff/loop_canceller.t32.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/loop_canceller.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
