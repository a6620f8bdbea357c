# the placed layout with rx_valid moved from the north edge to the south edge
source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(CHECK_INPUT_DEF)
place_pin -pin_name rx_valid -layer Metal2 -location {1000 0} -force_to_die_boundary
write_def $::env(CHECK_OUTPUT_DEF)
