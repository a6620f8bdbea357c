# Release 2.1: the 48-tap derivative at 166.67 MHz, from the 2.0 sources with the bench patch and
# eco/t48_166.patch, judged with its own locked limits
include = ["signoff/loop_canceller_t48_166.limits.toml", "signoff/loop_canceller.common.toml"]
design = "build/t48_166/$copy/design.json"

# the bench copy holds the 2.0 RTL and top at 7.5 ns with the grade's testbench
[vars]
copy = "copy"

[files]
synth = "build/t48_166/flow/synth/loop_canceller_t48_166.v"
def = "build/t48_166/flow/6_final.def"
gds = "build/t48_166/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/t48_166/$copy/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/t48_166/$copy/constraints/shift.sdc"]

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
