source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set mode $::env(HANDOFF_MODE)

# the slow corner alone, with extracted wires, so that port budgets count from this layout's clock arrival
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_INPUT_DB)
source $platform/setRC.tcl
extract_parasitics -ext_model_file [dict get $corner_rules slow]
write_spef $build/handoff_sdc_$mode.spef
read_spef $build/handoff_sdc_$mode.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc $::env(FLOW_OUTPUT)

# the timing models are written from a copy without the driving cell, which would count into every arc
set handle [open $::env(FLOW_OUTPUT)]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -glob $lines {set_driving_cell *}]
if {[llength $kept] == [llength $lines]} { error "handoff: no set_driving_cell line in $::env(FLOW_OUTPUT)" }
set handle [open $build/handoff_${mode}_undriven.sdc w]
puts $handle [join $kept \n]
close $handle
