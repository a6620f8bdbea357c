# Release 2.0: the 48-tap derivative on an outline of its own, from the 1.3 sources with eco/t48.patch,
# judged with its own locked limits
include = ["signoff/loop_canceller_t48.limits.toml", "signoff/loop_canceller.common.toml"]
design = "build/t48/copy/design.json"

[files]
synth = "build/t48/flow/synth/loop_canceller_t48.v"
def = "build/t48/flow/6_final.def"
gds = "build/t48/flow/6_final.gds"

# the copy's constraints, which hold the crossings of the core-reset rule
[[mode]]
name = "func"
sdc = ["build/t48/copy/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/t48/copy/constraints/shift.sdc"]

# release 2.0: the AHB slave follows the core's released reset, and the core waits for the slave's withdrawal
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.second_stage"]
to = ["u_ahb_slave.u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core's released reset seen on the AHB side through two hclk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.core_reset_withdrawn"]
reason = "withdrawal of the requests refused by a core reset, into core_clk"
