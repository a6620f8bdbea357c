source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

if {[info exists ::env(FLOW_INPUT_DB)]} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    foreach lef $lef_files { read_lef $lef }
    read_verilog $::env(FLOW_NETLIST)
    link_design $design_top
}

read_sdc $::env(FLOW_SDC)

# spares built in at placement, excused from the stage reports' clock checks
if {[info exists ::env(FLOW_SPARES)]} { set ::spare_list $::env(FLOW_SPARES) }

source $platform/setRC.tcl
set_dont_use $dont_use_cells
