source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(CLOCK_CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]

# one corner in the session, as sign-off times it
foreach lib $libs { read_liberty $lib }
read_db $::env(FLOW_INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set failures 0
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# utilization: cells and macros over the core, fill and decap aside
set used 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { incr macros }
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]

# parasitics from the routed wires; a database without them gets the placement estimate and fails
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr wired }
}
if {$wired > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $::env(CLOCK_BUILD)/$corner.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from $wired routed nets with the platform's rules at both corners"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, no routed wires"
}

# registers whose data come from or go to a timed port; scan and test ports are held by case analysis
set inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {![string match scan_* $name] && $name ni {test_mode core_rst_n}} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} { lappend outputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL"} { dict set port_registers [[$db_pin getInst] getName] 1 }
}

puts [format "%s: utilization %.3f, parasitics %s" $corner $utilization $parasitics]
puts [format "%-6s %-9s %9s %10s %9s %9s %9s %10s %10s %9s" corner clock registers "insertion" spread \
    "skew setup" "skew hold" "port regs" "port worst" limit]
foreach clock {core_clk hclk} {
    # registers on port paths may lie 2% of the period or 300 ps from the mean, whichever is larger, and
    # 3% or 500 ps in a block with macros, as sign-off's clocks check applies it
    set period [get_property [get_clocks $clock] period]
    set limit [expr {$macros ? max(0.03 * $period, 0.5) : max(0.02 * $period, 0.3)}]

    set arrivals {}
    set port_arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match sg13g2_slgcp_* $master]} continue
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        if {[dict exists $port_registers [$inst getName]]} { lappend port_arrivals [list $arrival [$inst getName]] }
    }
    if {![llength $arrivals] || ![llength $port_arrivals]} {
        puts "FAIL $corner $clock: [llength $arrivals] registers, [llength $port_arrivals] on port paths"
        incr failures
        continue
    }
    set insertion [mean $arrivals]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set worst 0.0
    set worst_register ""
    foreach item $port_arrivals {
        lassign $item arrival name
        if {abs($arrival - $insertion) > $worst} {
            set worst [expr {abs($arrival - $insertion)}]
            set worst_register $name
        }
    }

    # the timer's skew between registers joined by a path, without the uncertainty that it adds
    set skew {}
    foreach check {setup hold} {
        sta::redirect_string_begin
        report_clock_skew -$check -clock $clock -digits 3
        set text [sta::redirect_string_end]
        if {![regexp "(-?\\d+\\.\\d+) $check skew" $text -> value] ||
            ![regexp {(-?\d+\.\d+) clock uncertainty} $text -> uncertainty]} {
            puts "FAIL $corner $clock: report_clock_skew gave no $check skew\n$text"
            incr failures
            lappend skew -
            continue
        }
        lappend skew [format %.3f [expr {$value - $uncertainty}]]
    }
    puts [format "%-6s %-9s %9d %10.3f %9.3f %9s %9s %10d %10.3f %9.3f" $corner $clock [llength $arrivals] \
        $insertion $spread [lindex $skew 0] [lindex $skew 1] [llength $port_arrivals] $worst $limit]
    if {$worst > $limit} {
        puts [format "FAIL %s %s: a port register lies %.3f ns from the mean arrival, over %.3f ns (%s)" $corner $clock \
            $worst $limit $worst_register]
        incr failures
    }
}
if {!$wired} {
    puts "FAIL $corner: the database has no routed wires, so these figures are placement estimates"
    incr failures
}
exit [expr {$failures > 0}]
