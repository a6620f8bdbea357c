source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)

# one corner per session, so that no view takes another corner's delays
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $::env(FLOW_INPUT_DB)
source $platform/setRC.tcl

extract_parasitics -ext_model_file [dict get $corner_rules $corner]
write_spef $views/loop_canceller_$corner.spef
read_spef $views/loop_canceller_$corner.spef

read_sdc $build/handoff_func_undriven.sdc
write_timing_model -library_name loop_canceller_$corner $views/loop_canceller_$corner.lib

# abstract and netlist once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef $views/loop_canceller.lef
    write_verilog -remove_cells $fill_cells $views/loop_canceller.v
}
