# Setup paths of a placed layout at the slow corner for a timing study: every endpoint below a slack
# limit with its depth and its cell and wire delay, each SRAM's reads and writes at several clock leads,
# the port paths by interface and the crossings against their bounds. Clocks are ideal, and each SRAM
# clock pin leads by the lead under study as ideal latency.
source [file join [file dirname [info script]] .. flow setup.tcl]
estimate_parasitics -placement
set folder $::env(STUDY_OUTPUT)
file mkdir $folder

set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set sram_pins [$inst getName] [get_pins [$inst getName]/$sram_clock_pin] }
}
if {![dict size $sram_pins]} { error "study: no SRAM in the layout" }
set planned [expr {[info exists ::env(PLACE_MACRO_LEAD)] ? $::env(PLACE_MACRO_LEAD) : 0.0}]
proc set_lead {name lead} {
    set_clock_latency [expr {-$lead}] [dict get $::sram_pins $name]
    dict set ::leads $name $lead
}
dict for {name pin} $sram_pins { set_lead $name $planned }

# one row a path: slack, start, end, cells, cell delay, wire delay, data delay. The clocks are ideal, so a
# path from a register counts from its launching edge at zero, and one from an SRAM from its lead, so that
# the clock-to-output delay is a cell's.
proc launch_time {pin first_arrival} {
    if {[get_property $pin is_port]} { return $first_arrival }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::leads $cell]} { return [expr {-[dict get $::leads $cell]}] }
    return 0.0
}
proc path_row {end} {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] arrival]
    set start [get_property $end startpoint]
    set launch [launch_time $start $first]
    set cells [expr {[get_property $start is_port] ? 0 : 1}]
    set cell_delay [expr {$first - $launch}]
    set wire_delay 0.0
    set previous $first
    foreach point [lrange $points 1 end] {
        set arrival [get_property $point arrival]
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr cells
            set cell_delay [expr {$cell_delay + $arrival - $previous}]
        } else {
            set wire_delay [expr {$wire_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    list [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] $cells [format %.3f $cell_delay] [format %.3f $wire_delay] \
        [format %.3f [expr {[get_property $end arrival] - $launch}]]
}
set header [join {slack start end cells cell_delay wire_delay data_delay} \t]

# endpoints below the limit, one path each
set limit $::env(STUDY_SLACK_LIMIT)
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
set output [open $folder/endpoints.tsv w]
puts $output $header
foreach end $ends { puts $output [join [path_row $end] \t] }
close $output
puts [format "study: slow setup wns %.3f ns tns %.3f ns, %d endpoints below %.3f ns" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [llength $ends] $limit]

# each SRAM's worst read and write at every lead under study, and at the ends of its window when a
# window file gives them (lines of SRAM, floor and ceiling), the other SRAMs at the planned lead
proc sram_paths {output name lead label} {
    set pin [dict get $::sram_pins $name]
    set_lead $name $lead
    set reads [find_timing_paths -path_delay max -corner slow -from $pin -group_path_count 1 -endpoint_path_count 1]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact [lmap p $inputs { get_full_name $p }] $name/$::sram_clock_pin]
    # writes launched by core_clk; the held AHB fields into the twiddle table are a crossing, timed below
    set writes [find_timing_paths -path_delay max -corner slow -from [get_clocks core_clk] -to [get_pins $inputs] \
        -group_path_count 1 -endpoint_path_count 1]
    foreach kind {read write} paths [list $reads $writes] {
        if {![llength $paths]} { error "study: no $kind path of $name" }
        puts $output [join [list $name $label $lead $kind {*}[path_row [lindex $paths 0]]] \t]
    }
    set_lead $name $::planned
}
set output [open $folder/srams.tsv w]
puts $output [join [list sram point lead kind {*}[split $header \t]] \t]
foreach lead $::env(STUDY_LEADS) {
    dict for {name pin} $sram_pins { sram_paths $output $name $lead sample }
}
if {[info exists ::env(STUDY_WINDOWS)]} {
    set handle [open $::env(STUDY_WINDOWS)]
    set windows [split [string trim [read $handle]] \n]
    close $handle
    if {[llength $windows] != [dict size $sram_pins]} { error "study: $::env(STUDY_WINDOWS) does not give every SRAM a window" }
    foreach line $windows {
        if {[llength $line] != 3 || ![dict exists $sram_pins [lindex $line 0]]} { error "study: unparsed window line: $line" }
        lassign $line name floor ceiling
        sram_paths $output $name $floor floor
        sram_paths $output $name $ceiling ceiling
    }
}
close $output

# port paths by interface, against the part of the period that the constraints leave inside the block
set interfaces {
    carrier_inputs {carrier_valid carrier_i[*] carrier_q[*] carrier_index[*] carrier_symbol_start carrier_symbol_index[*]} from
    bus_inputs {bus_in_valid bus_in_data[*]} from
    bus_outputs {bus_out_valid bus_out_data[*]} to
    received_inputs {rx_valid rx_i[*] rx_q[*]} from
    reference_inputs {ref_valid ref_i[*] ref_q[*]} from
    cancel_outputs {cancel_valid cancel_i[*] cancel_q[*]} to
    ahb_inputs {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hreset_n} from
    ahb_outputs {ahb_hrdata[*] ahb_hreadyout ahb_hresp} to
}
set output [open $folder/ports.tsv w]
puts $output [join [list interface failing {*}[split $header \t]] \t]
foreach {name ports side} $interfaces {
    set paths [find_timing_paths -path_delay max -corner slow -$side [get_ports $ports] -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "study: no path of $name" }
    set failing [llength [lsearch -all -inline -not [lmap p $paths { expr {[get_property $p slack] < 0} }] 0]]
    puts $output [join [list $name $failing {*}[path_row [lindex $paths 0]]] \t]
}
close $output

# crossings against their bounds, the held AHB fields into the register file's read data among them
proc cells_of {patterns} {
    set found [get_cells $patterns]
    if {![llength $found]} { error "study: no cell $patterns" }
    return $found
}
set crossings [list \
    "request and withdrawal" [cells_of {u_ahb_slave.core_request* u_ahb_slave.core_reset_withdrawn*}] [get_clocks core_clk] \
    "held fields" [cells_of {u_ahb_slave.core_address* u_ahb_slave.core_write*}] [get_clocks core_clk] \
    "held fields to read data" [cells_of {u_ahb_slave.core_address* u_ahb_slave.core_write*}] [cells_of u_register_file.read_data*] \
    "acknowledge, error and read data" [cells_of {u_register_file.acknowledge* u_register_file.error* u_register_file.read_data*}] [get_clocks hclk] \
    "released reset" [cells_of u_reset_sync.second_stage*] [get_clocks hclk] \
    "core reset port" [get_ports core_rst_n] {} ]
set output [open $folder/crossings.tsv w]
puts $output [join [list crossing {*}[split $header \t]] \t]
foreach {name from to} $crossings {
    set paths [find_timing_paths -path_delay max -corner slow -from $from {*}[expr {$to eq "" ? {} : [list -to $to]}] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "study: no path of the crossing $name" }
    puts $output [join [list $name {*}[path_row [lindex $paths 0]]] \t]
}
close $output
