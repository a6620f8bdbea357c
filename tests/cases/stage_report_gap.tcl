# a stage report on the placed layout under constraints that leave the cancelled-sample outputs open must stop
source flow/setup.tcl
source flow/report.tcl
stage_report constraint_gap
