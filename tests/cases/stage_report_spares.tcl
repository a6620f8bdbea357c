# a stage report on a layout with tied spare flops, which must stop on a flop that the spare list leaves out
source flow/setup.tcl
source flow/report.tcl
set spare_list $::env(FLOW_SPARES)
stage_report spares
