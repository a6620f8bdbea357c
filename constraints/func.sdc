set constraints [file dirname [file normalize [info script]]]
set core_period 7.5
set hclk_period 20.0
set scan_port_delay 3.0
source $constraints/clocks.sdc

# functional mode: scan and the reset bypass held off
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

source $constraints/ports.sdc
source $constraints/crossings.sdc
