set constraints [file dirname [file normalize [info script]]]
set core_period 40.0
set hclk_period 40.0
set scan_port_delay 10.0
source $constraints/clocks.sdc

# scan shift: chains selected and clock gates held open
set_case_analysis 1 [get_ports scan_en]
# scan shift: reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

source $constraints/ports.sdc
source $constraints/crossings.sdc
