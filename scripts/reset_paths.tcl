# Delays on the final layout behind the derivative's core-reset rule, at both corners: the request and the
# withdrawal from their hclk flops to the first flop of their core_clk synchronizers, and the held fields
# from their hclk flops to every core_clk register that they reach. Each delay runs from the launching
# flop's clock pin, clock latency left out, read as the slack against a bound of zero.
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} { read_spef -corner $corner $::env(PATHS_PARASITICS)_$corner.spef }

proc cells {pattern} {
    set found [get_cells $pattern]
    if {![llength $found]} { error "reset paths: no cell $pattern" }
    return $found
}
set request [cells u_ahb_slave.core_request*]
set withdrawn [cells u_ahb_slave.core_reset_withdrawn*]
set fields [cells {u_ahb_slave.core_address* u_ahb_slave.core_write*}]
set request_sync [cells u_register_file.u_request_sync.first_stage*]
set withdrawn_sync [cells u_register_file.u_withdrawn_sync.first_stage*]

set bus_side [concat $request $withdrawn $fields]
unset_path_exceptions -setup -from $bus_side -to [get_clocks core_clk]
unset_path_exceptions -hold -from $bus_side -to [get_clocks core_clk]
foreach {from to} [list $request $request_sync $withdrawn $withdrawn_sync $fields [get_clocks core_clk]] {
    set_max_delay 0 -ignore_clock_latency -from $from -to $to
    set_min_delay 0 -ignore_clock_latency -from $from -to $to
}

proc delay {kind corner from to} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "reset paths: no $kind path at $corner" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    list [expr {$kind eq "max" ? -$slack : $slack}] [get_full_name [get_property $path endpoint]]
}
set out [open $::env(PATHS_REPORT) w]
foreach corner {slow fast} {
    foreach {name from to} [list request $request $request_sync withdrawal $withdrawn $withdrawn_sync \
            "held fields" $fields [get_clocks core_clk]] {
        lassign [delay max $corner $from $to] late late_end
        lassign [delay min $corner $from $to] early early_end
        dict set delays $corner $name [list $late $early]
        puts $out [format "%s %s: latest %.3f ns at %s, earliest %.3f ns at %s" $corner $name $late $late_end $early $early_end]
    }
    set skew [expr {[lindex [dict get $delays $corner request] 0] - [lindex [dict get $delays $corner withdrawal] 1]}]
    puts $out [format "%s: the request's fall reaches its synchronizer at most %.3f ns after the withdrawal reaches its own" $corner $skew]
}
close $out
