# Release 2.0.1: release 2.0 with the carrier order counted in the carrier's own cycle (eco/carrier_order.patch),
# laid out again from its copy on the derivative's outline and judged with the derivative's locked limits
include = ["signoff/loop_canceller_t48.limits.toml", "signoff/loop_canceller.common.toml"]
design = "build/t48_fix/copy/design.json"

[files]
synth = "build/t48_fix/flow/synth/loop_canceller_t48.v"
def = "build/t48_fix/flow/6_final.def"
gds = "build/t48_fix/flow/6_final.gds"

# the copy's constraints, which hold the crossings of the core-reset rule
[[mode]]
name = "func"
sdc = ["build/t48_fix/copy/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/t48_fix/copy/constraints/shift.sdc"]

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
