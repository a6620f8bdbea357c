# the functional constraints with the output delays of the cancelled samples taken off
source [file join [file dirname [file normalize [info script]]] .. .. constraints func.sdc]
unset_output_delay -clock core_clk [get_ports {cancel_valid cancel_i[*] cancel_q[*]}]
