source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

# both corners with the hand-off parasitics, so that port budgets count from the register nearest the
# mean clock arrival at either corner
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
foreach lef $lef_files { read_lef $lef }
read_def $::env(HANDOFF_DEF)
read_spef -corner slow $views/${design_top}_slow.spef
read_spef -corner fast $views/${design_top}_fast.spef

set ::clock_tree_built 1
read_sdc [file join $::env(FLOW_SDC_DIR) $mode.sdc]
write_sdc $::env(FLOW_OUTPUT)

# With both corners loaded the driving cell names the slow library, which a fast session lacks, so the
# cell is left to be found by name. The timing models are written from a copy without the driving cell,
# which would count into every arc.
set handle [open $::env(FLOW_OUTPUT)]
set lines [split [read $handle] \n]
close $handle
set lines [lmap line $lines { regsub {^(set_driving_cell) -library \S+ } $line {\1 } }]
set handle [open $::env(FLOW_OUTPUT) w]
puts -nonewline $handle [join $lines \n]
close $handle
set kept [lsearch -all -inline -not -glob $lines {set_driving_cell *}]
if {[llength $kept] == [llength $lines]} { error "handoff: no set_driving_cell line in $::env(FLOW_OUTPUT)" }
set handle [open $build/handoff_${mode}_undriven.sdc w]
puts $handle [join $kept \n]
close $handle
