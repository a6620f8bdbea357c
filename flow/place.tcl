source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

source [file join [file dirname [info script]] macro_lead.tcl]

# port buffers, then timing-driven placement from the scan placement, with the room that the outline
# keeps beside some cells for their wiring
buffer_ports -buffer_cell sg13g2_buf_2
if {[info exists place_padding]} {
    foreach {pattern sites} $place_padding {
        set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
    }
}
global_placement -timing_driven -density $place_density -skip_initial_place

# electrical repair, scan_en tree included
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
global_connect

# the repair gives every tied macro pin a tie cell of its own, which joins the box in front of the macro's
# pins where the outline asks for it, because the boxes around a macro push it to the end of the row
if {[info exists tie_capture_boxes]} {
    set capture_box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getRegion] ne "NULL" && [regexp {^(.*)\.read_data} [$inst getName] -> wrapper]} {
            dict set capture_box $wrapper.u_macro [$inst getRegion]
        }
    }
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getRegion] ne "NULL"} continue
        set macros {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { dict set macros [[$load getInst] getName] 1 }
            }
        }
        if {[dict size $macros] != 1 || ![dict exists $capture_box [dict keys $macros]]} continue
        [dict get $capture_box [dict keys $macros]] addInst $inst
        incr joined
    }
    puts "place: $joined tie cells joined the capture boxes of their macros"
}

detailed_placement

# setup repair on the legal placement; pins are not swapped, so the logic stays as synthesized, and
# no buffer is taken out, because those behind the SRAM outputs hold the read data's load limit
estimate_parasitics -placement
set repair_options {}
if {[info exists place_setup_margin]} { lappend repair_options -setup_margin $place_setup_margin }
repair_timing -setup -skip_pin_swap -skip_buffer_removal {*}$repair_options
detailed_placement
check_placement -verbose -report_file_name $build/place_violations.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/place_grid_$net.rpt
}

# placed timing at each corner
estimate_parasitics -placement
set report $build/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $report
report_checks -path_delay min -group_path_count 10 -format full_clock >> $report
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose > $build/place_check_setup.rpt
set handle [open $build/place_check_setup.rpt]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} { error "place: constraints leave gaps:\n$findings" }
foreach corner {slow fast} {
    puts [format "place: %s setup wns %.3f ns tns %.3f ns, hold wns %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
