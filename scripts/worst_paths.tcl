source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set count $::env(PATHS_COUNT)
set side [dict get {slow max fast min} $corner]

# one corner in the session, with sign-off's parasitics of the routed layout
foreach lib [set ${corner}_libs] { read_liberty $lib }
foreach lef $lef_files { read_lef $lef }
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc [file join [expr {[info exists ::env(FLOW_SDC_DIR)] ? $::env(FLOW_SDC_DIR) : "constraints"}] $mode.sdc]

# clock arrival at a register or macro, from whichever of its clock pins the tree reaches
proc clock_latency {pin} {
    set latency ""
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "is_clock"] {
        set arrival [get_property $clock_pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} { set latency [format %.3f $arrival] }
    }
    expr {$latency eq "" ? "-" : $latency}
}

# the worst endpoints over all path groups, one path each
set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set output [open $::env(PATHS_OUTPUT) w]
puts $output [join {slack group start end cells data_delay launch_latency capture_latency} \t]
foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set points [get_property $end points]
    set cells 0
    foreach point $points {
        if {[get_property [get_property $point pin] direction] eq "output"} { incr cells }
    }
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property $end arrival]
    puts $output [join [list [format %.3f [get_property $end slack]] [$end path_group] [get_full_name $start_pin] \
        [get_full_name $end_pin] $cells [format %.3f [expr {$arrival - $launch}]] \
        [clock_latency $start_pin] [clock_latency $end_pin]] \t]
}
close $output
