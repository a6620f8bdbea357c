# Release 1.3.1: the 1.3 function with release 2.0's core-reset rule and the carrier order counted in the carrier's
# own cycle, laid out again from its copy on release 1.0's outline with spare groups built in at placement, and
# judged with release 1.0's locked limits
include = ["signoff/loop_canceller.limits.toml", "signoff/loop_canceller.common.toml"]
design = "build/fix/copy/design.json"

[files]
synth = "build/fix/flow/synth/loop_canceller.v"
def = "build/fix/flow/6_final.def"
gds = "build/fix/flow/6_final.gds"

# the copy's constraints, which hold the crossings of the core-reset rule
[[mode]]
name = "func"
sdc = ["build/fix/copy/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fix/copy/constraints/shift.sdc"]

# the AHB slave follows the core's released reset, and the core waits for the slave's withdrawal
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
