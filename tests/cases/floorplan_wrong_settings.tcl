# flow settings that the placed layout does not meet: a lower starting utilization and signals up to TopMetal1
source flow/settings.tcl
set utilization 0.40
set signal_layers Metal2-TopMetal1
