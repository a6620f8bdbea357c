# Sign-off settings that every release shares; each configuration names its own design file, layout
# files and goals, and the 32-tap releases include loop_canceller.t32.toml besides.

# ports that the locked limits leave open, and every port's driver and load
[[timing.port]]
name = "hreset_n"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, and the RTL ties scan_out low"

# test mode hands core_rst_n to every flop, and the tester holds it high while shifting
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "reset bypass in test mode; the tester holds core_rst_n high while shifting"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.core_request"]
reason = "four-phase request into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.core_address", "u_ahb_slave.core_write", "u_ahb_slave.core_write_data"]
reason = "held from the request until the acknowledge has been seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge"]
reason = "four-phase acknowledge into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data", "u_register_file.error"]
reason = "held beside the acknowledge until the request falls"

# AHB-Lite htrans[0] separates SEQ from NONSEQ and BUSY from IDLE; the slave takes SEQ as NONSEQ and BUSY as IDLE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers SEQ like NONSEQ and BUSY like IDLE, so only htrans[1] is read"
