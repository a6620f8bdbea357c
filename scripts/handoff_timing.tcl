source [file join [file dirname [info script]] .. flow settings.tcl]
set views $::env(HANDOFF_DIR)
set corner $::env(TIMING_CORNER)
set view $::env(TIMING_VIEW)
set output [open $::env(TIMING_OUTPUT) w]
set spef $views/${design_top}_$corner.spef
if {[info exists ::env(TIMING_SPEF)]} { set spef $::env(TIMING_SPEF) }
set liberty $views/${design_top}_$corner.lib
if {[info exists ::env(TIMING_LIBERTY)]} { set liberty $::env(TIMING_LIBERTY) }

# one corner in the session, as sign-off times it
foreach lib [set ${corner}_libs] { read_liberty $lib }

# the hand-off netlist with its parasitics, or the block's timing model in a frame with the same ports
if {$view eq "flat"} {
    foreach lef $lef_files { read_lef $lef }
    read_verilog $views/${design_top}.v
    link_design $design_top
    read_spef $spef
} else {
    read_lef [lindex $lef_files 0]
    read_lef $views/${design_top}.lef
    read_liberty $liberty
    set handle [open $views/${design_top}.v]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} [read $handle]]
    close $handle
    set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
    set frame $::env(TIMING_OUTPUT).frame.v
    set handle [open $frame w]
    puts $handle "module ${design_top}_frame ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "$design_top u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
    puts $handle endmodule
    close $handle
    read_verilog $frame
    link_design ${design_top}_frame
}

# the hand-off SDC of a mode as it stands, and its worst slack in each path group
if {[info exists ::env(TIMING_MODE)]} {
    set mode $::env(TIMING_MODE)
    read_sdc $views/${design_top}_$mode.sdc
    set shortest [tcl::mathfunc::min {*}[lmap clock [all_clocks] { get_property $clock period }]]
    foreach {side kinds} {max {setup recovery} min {hold removal}} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set kind [lindex $kinds [expr {[$end path_group] eq "asynchronous"}]]
            # the period of the clock that captures the path, or the shortest where none does
            set clock [get_property $end endpoint_clock]
            set period [expr {$clock in {NULL {}} ? $shortest : [get_property $clock period]}]
            puts $output [join [list wns $mode $corner $kind [$end path_group] [get_property $end slack] $period \
                [get_full_name [get_property $end endpoint]]] \t]
        }
    }
    close $output
    exit
}

# Port paths: the clocks, case analysis, drivers, loads and derates of the functional hand-off SDC, with
# every port delay at zero against its clock at the clock port and no uncertainty, so that each slack gives
# a check or a delay of the port itself. The model takes the derates as a chip session applies them: its
# checks were written with the block's derates in them, its clock-to-output arcs without.
set handle [open $views/${design_top}_func.sdc]
set text [string map [list \\\n " "] [read $handle]]
close $handle
set kept {create_clock set_propagated_clock set_case_analysis set_driving_cell set_load set_timing_derate}
set clock_of {}
foreach line [split $text \n] {
    set command [lindex [split [string trim $line]] 0]
    if {$command in $kept} {
        uplevel #0 $line
    } elseif {$command in {set_input_delay set_output_delay}} {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
            error "handoff-timing: unread port delay: $line"
        }
        dict lappend clock_of $port $clock
    }
}

# port groups as in constraints/ports.sdc; the core reset is asynchronous and bounded by a maximum delay,
# which no Liberty arc carries, so it is left out
set groups {
    carrier_inputs {carrier_valid carrier_i[*] carrier_q[*] carrier_index[*] carrier_symbol_start carrier_symbol_index[*]}
    bus_inputs {bus_in_valid bus_in_data[*]}
    bus_outputs {bus_out_valid bus_out_data[*]}
    received_inputs {rx_valid rx_i[*] rx_q[*]}
    reference_inputs {ref_valid ref_i[*] ref_q[*]}
    cancel_outputs {cancel_valid cancel_i[*] cancel_q[*]}
    ahb_inputs {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hreset_n}
    ahb_outputs {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
    core_scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    core_scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    hclk_scan_input {scan_in[8]}
    hclk_scan_output {scan_out[8]}
}
set unbounded {core_rst_n}
set member {}
dict for {group patterns} $groups {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[dict exists $member $name]} { error "handoff-timing: $name is in [dict get $member $name] and $group" }
        dict set member $name $group
    }
}
dict for {port clocks} $clock_of {
    if {$port in $unbounded} continue
    if {![dict exists $member $port]} { error "handoff-timing: $port has a delay in the SDC but is in no port group" }
    if {[llength [lsort -unique $clocks]] != 1} { error "handoff-timing: $port has the clocks $clocks" }
}
dict for {port group} $member {
    if {![dict exists $clock_of $port]} { error "handoff-timing: $port of $group has no delay in the SDC" }
    set clock [lindex [dict get $clock_of $port] 0]
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

dict for {port group} $member {
    set object [get_ports $port]
    set clock [lindex [dict get $clock_of $port] 0]
    puts $output [join [list port $corner $view $group $port [get_property $object direction] $clock \
        [get_property [get_clocks $clock] period] [get_property $object slack_max] [get_property $object slack_min]] \t]
}
close $output
