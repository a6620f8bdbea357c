source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set views $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

# one corner per session, so that no view takes another corner's delays
if {$step eq "model"} {
    set corner $::env(HANDOFF_CORNER)
    foreach lib [set ${corner}_libs] { read_liberty $lib }
}

# Every view is made from the DEF that sign-off reads. Read with the technology LEF, its vias keep the
# kit's resistance, which the estimates of the earlier stages have overwritten in the .odb.
foreach lef $lef_files { read_lef $lef }
read_def $::env(HANDOFF_DEF)

if {$step eq "layout"} {
    # parasitics as sign-off extracts them: the platform's rules at nominal, and the slow and fast corners
    # with the capacitance 12% above and below it (sign-off's maximum and minimum RC)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    set nominal $build/handoff_nominal.spef
    write_spef $nominal
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
            error "handoff: $nominal has no '*C_UNIT 1 PF' line"
        }
        set handle [open $views/${design_top}_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
    }

    write_abstract_lef $::env(HANDOFF_ABSTRACT)
    write_verilog -remove_cells $fill_cells $views/${design_top}.v
    exit
}

read_spef $views/${design_top}_$corner.spef
read_sdc $build/handoff_func_undriven.sdc
write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib
