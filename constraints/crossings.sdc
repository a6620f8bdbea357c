# Every crossing between core_clk and hclk is a four-phase handshake. The request and the
# acknowledge each pass a two-flop synchronizer, and the fields beside them are held until
# the far side has seen the handshake, so each path is bounded to one core_clk period and has
# no hold relation.
set crossing_bound 7.5

# synthesis names the cells of its kept units through a slash
if {![info exists unit_separator]} {
    set unit_separator .
}

# request, address, direction and write data from the AHB side, into core_clk
set bus_side [matched [get_cells [list u_ahb_slave${unit_separator}core_request* u_ahb_slave${unit_separator}core_address* u_ahb_slave${unit_separator}core_write*]] "the AHB side's held fields"]
set_max_delay $crossing_bound -ignore_clock_latency -from $bus_side -to [get_clocks core_clk]
# request and held fields: asynchronous to core_clk, bounded above
set_false_path -hold -from $bus_side -to [get_clocks core_clk]

# acknowledge, error and read data from the core side, into hclk
set core_side [matched [get_cells [list u_register_file${unit_separator}acknowledge* u_register_file${unit_separator}error* u_register_file${unit_separator}read_data*]] "the core side's held fields"]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_side -to [get_clocks hclk]
# acknowledge and held fields: asynchronous to hclk, bounded above
set_false_path -hold -from $core_side -to [get_clocks hclk]

# core reset: asserted asynchronously, released through a synchronizer in each domain; its
# arrival at the edge of either clock only anchors the bound
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$hclk_outside 0.0 -add_delay [get_ports core_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# core reset: no hold relation to either clock
set_false_path -hold -from [get_ports core_rst_n]
