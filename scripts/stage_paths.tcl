source [file join [file dirname [info script]] .. flow setup.tcl]

# a stage after the clock tree is timed with propagated clocks and, once routed, its own parasitics
if {$::env(PATHS_STAGE) in {clock route final}} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
}
if {$::env(PATHS_STAGE) in {route final}} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(PATHS_SPEF_PREFIX)_$corner.spef }
} else {
    estimate_parasitics -placement
}

# the worst setup endpoints at the slow corner, one path each
set ends [find_timing_paths -path_delay max -corner slow -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack]
set output [open $::env(PATHS_OUTPUT) w]
puts $output [join {slack group start end} \t]
foreach end [lrange $ends 0 [expr {$::env(PATHS_COUNT) - 1}]] {
    puts $output [join [list [format %.3f [get_property $end slack]] [$end path_group] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
}
close $output
puts [format "paths: %s slow setup wns %.3f ns, fast hold wns %.3f ns" $::env(PATHS_STAGE) \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
