# the netlist of a stage's database, scan outputs included: scan_en gates them, so they read low in operation
read_db $::env(FLOW_INPUT_DB)
write_verilog $::env(FLOW_OUTPUT)
