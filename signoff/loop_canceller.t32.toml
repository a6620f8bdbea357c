# the 32-tap releases 1.0 to 1.3: the checkout's constraints, and the AHB slave on core_rst_n itself,
# where release 2.0 has constraints of its own and its slave takes the core's released reset
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ahb_slave.u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "core reset seen on the AHB side through two hclk flops"
