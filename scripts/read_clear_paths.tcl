# Timing of the release 1.3 paths in one mode, at both corners, on a final database and its parasitics:
# the crossing from the AHB slave's held address and direction into read_data and into the two counters,
# and the worst setup and hold through each used spare. Run on the 1.2 layout, it gives the same crossings
# before the change.
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set mode $::env(PATHS_MODE)
set base $::env(PATHS_PARASITICS)
foreach corner {slow fast} { read_spef -corner $corner ${base}_$corner.spef }
set out [open $::env(PATHS_REPORT) w]
proc worst {kind corner args} {
    set paths [find_timing_paths -path_delay $kind -corner $corner {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return "none" }
    set path [lindex $paths 0]
    format "%.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
set from [get_cells {u_ahb_slave.core_address* u_ahb_slave.core_write*}]
if {![llength $from]} { error "paths: no held address or direction register" }
set targets {
    read_data {u_register_file.read_data*}
    clip_count {u_register_file.clip_count*}
    errors {u_register_file.carrier_order_count* u_register_file.solve_overrun_count* u_register_file.rx_overrun_count* u_register_file.ref_overrun_count*}
}
foreach corner {slow fast} {
    foreach {name pattern} $targets {
        set to [get_cells $pattern]
        if {![llength $to]} { error "paths: no register $pattern" }
        puts $out "$mode $corner crossing into $name: setup [worst max $corner -from $from -to $to]"
    }
    puts $out [format "%s %s worst: setup %.3f hold %.3f" $mode $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
if {[info exists ::env(PATHS_SPARES)] && $::env(PATHS_SPARES) ne ""} {
    foreach name $::env(PATHS_SPARES) {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { error "paths: no cell $name" }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin $name/[[$iterm getMTerm] getName]
            foreach corner {slow fast} {
                puts $out "$mode $corner through $pin: setup [worst max $corner -through [get_pins $pin]] hold [worst min $corner -through [get_pins $pin]]"
            }
        }
    }
}
close $out
