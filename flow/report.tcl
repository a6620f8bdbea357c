proc stage_report {stage} {
    set build $::build
    set report $build/${stage}_timing.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $report
    report_checks -path_delay min -group_path_count 10 -format full_clock >> $report
    report_clock_latency >> $report
    report_clock_skew >> $report
    report_clock_skew -hold >> $report

    # constraints must cover every endpoint
    set check $build/${stage}_check_setup.rpt
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose > $check
    set handle [open $check]
    set findings {}
    set unread {}
    foreach line [split [read $handle] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning: There * unconstrained endpoint*" $name]} continue
        # behind the tree an input that nothing reads is listed as its own endpoint, since its delay
        # names a reference pin
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [[$bterm getNet] getITermCount] == 0} {
            lappend unread $name
            continue
        }
        lappend findings $line
    }
    close $handle
    if {[llength $unread]} { puts "$stage: note: inputs read by nothing, listed as endpoints: $unread" }
    if {[llength $findings]} { error "$stage: constraints leave gaps:\n[join $findings \n]" }

    foreach corner {slow fast} {
        puts [format "%s: %s setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_electrical.rpt
}
