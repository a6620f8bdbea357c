source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] reset_trunk.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]
source $::env(SPARE_GROUPS)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc save {step} {
    write_db $::build/$step.odb
    write_def $::build/$step.def
}

# endpoints short of the flow's repair margins, setup at slow and hold at fast; reported, never repaired
proc short_of_margin {stage} {
    set report $::build/${stage}_short_of_margin.rpt
    report_checks -path_delay max -corner slow -slack_max $::eco_setup_margin -group_path_count 1000 \
        -endpoint_path_count 1 -format end > $report
    report_checks -path_delay min -corner fast -slack_max $::hold_margin -group_path_count 1000 \
        -endpoint_path_count 1 -format end >> $report
    set handle [open $report]
    set count [regexp -all -line {\((MET|VIOLATED)\)\s*$} [read $handle]]
    close $handle
    return $count
}

# released timing, on the parasitics that release 1.1 extracted
read_spef -corner slow $::env(SPARE_SPEF_SLOW)
read_spef -corner fast $::env(SPARE_SPEF_FAST)
stage_report spares_start
set short_at_start [short_of_margin spares_start]

# every released cell locked
set_routing_layers -signal $signal_layers
global_route -start_incremental
set released {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set released_nets [llength [$block getNets]]
save spares_1_locked

# fill comes out and goes back once the groups are in
remove_fillers

# groups: each cell at its planned site, the group joined to the placement box that holds it
set regions {}
foreach group $spare_groups {
    lassign $group tag region
    if {$region ne ""} { dict set regions $tag [$block findRegion $region] }
}
set created {}
set tie_nets {}
foreach cell $spare_cells {
    lassign $cell name master x y orient
    if {[$block findInst $name] ne "NULL"} { error "spares: $name exists already" }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    regexp {^spare_(\d+)_} $name -> tag
    if {[dict exists $regions $tag]} {
        set region [dict get $regions $tag]
        if {$region eq "NULL"} { error "spares: group $tag names a placement box that the layout lacks" }
        $region addInst $inst
    }
    dict set created $name $inst
    if {$master eq "sg13g2_$spare_tie"} {
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm L_LO] connect $net
        dict set tie_nets $name $net
    }
}
foreach cell $spare_cells {
    lassign $cell name master x y orient wiring
    set inst [dict get $created $name]
    foreach {pin tie} $wiring {
        if {![dict exists $tie_nets $tie]} { error "spares: $name.$pin names $tie, which is no tie cell" }
        [$inst findITerm $pin] connect [dict get $tie_nets $tie]
    }
}
global_connect

# every spare input on a tie net, no tie cell above the kit's fanout limit, no output wired
dict for {name inst} $created {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {[$iterm getNet] eq "NULL"} { error "spares: $name.[$mterm getName] has no supply" }
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} { error "spares: $name.[$mterm getName] floats" }
            set driver [[$net getFirstOutput] getInst]
            if {![string match sg13g2_tie* [[$driver getMaster] getName]] || ![dict exists $created [$driver getName]]} {
                error "spares: $name.[$mterm getName] is on [$net getName], which no spare tie cell drives"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $tie_nets $name]} {
            error "spares: the output of $name is wired to [$net getName]"
        }
    }
}
dict for {name net} $tie_nets {
    set loads [expr {[$net getITermCount] - 1}]
    if {$loads < 1 || $loads > $spare_tie_fanout} { error "spares: $name ties $loads inputs" }
}

# spares and their tie nets are kept from every later repair
dict for {name inst} $created { $inst setDoNotTouch 1 }
dict for {name net} $tie_nets { $net setDoNotTouch 1 }
puts "spares: [llength $spare_groups] groups, [dict size $created] cells, [dict size $tie_nets] tie nets"
save spares_2_built

# the planned sites are legal as they stand; nothing is legalized
check_placement -verbose -report_file_name $build/spares_placement.rpt
save spares_3_placed

# fill, then the tie nets routed into the released wiring
filler_placement $fill_cells
global_connect
assign_reset_trunk $block
global_route -end_incremental -congestion_report_file $build/spares_congestion.rpt
detailed_route -output_drc $build/spares_drc.rpt -verbose 1
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose -report_file_name $build/spares_final_placement.rpt
check_antennas -report_file $build/spares_antennas.rpt
save spares_4_routed

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# figures of the change
set moved 0
set resized 0
set removed 0
foreach {name record} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $record master x y orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
set added 0
set fill 0
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} continue
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fill } else { incr added }
}

# the spare list, from the final DEF, for the report's check of unclocked registers
exec python3 scripts/spare_list.py --def $::env(FLOW_OUTPUT).def {*}[concat {*}[lmap lef $lef_files { list --lef $lef }]] \
    --output $::env(FLOW_OUTPUT)_spares.tsv
set ::spare_list $::env(FLOW_OUTPUT)_spares.tsv

extract_corners $::env(FLOW_OUTPUT)
stage_report spares
set short_at_end [short_of_margin spares]

# leakage of the spares, at each corner, from the instance power table
set leakage {}
foreach corner {slow fast} {
    with_output_to_variable table { report_power -corner $corner -instances [get_cells spare_*] -digits 9 }
    set total 0.0
    set counted 0
    foreach line [split $table \n] {
        if {[llength $line] == 5 && [string match spare_* [lindex $line 4]]} {
            set total [expr {$total + [lindex $line 2]}]
            incr counted
        }
    }
    if {$counted != [dict size $created]} { error "spares: the power table lists $counted of [dict size $created] spare cells" }
    lappend leakage $corner $total
}

set handle [open $build/spare_figures.txt w]
puts $handle "groups: [llength $spare_groups]"
puts $handle "cells added: $added"
puts $handle "cells removed: $removed"
puts $handle "cells resized: $resized"
puts $handle "cells moved: $moved"
puts $handle "tie nets: [dict size $tie_nets]"
puts $handle "fill cells placed: $fill"
puts $handle "endpoints short of the repair margins: $short_at_start at the start, $short_at_end at the end"
foreach corner {slow fast} {
    puts $handle [format "%s setup wns %.3f ns, hold wns %.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
foreach {corner total} $leakage { puts $handle [format "%s spare leakage: %.3f uW" $corner [expr {$total * 1e6}]] }
with_output_to_variable area { report_design_area }
puts $handle "area: [string trim $area]"
close $handle
puts "spares: $added cells added, $removed removed, $resized resized, $moved moved"
if {$moved || $resized || $removed} { error "spares: released cells were moved ($moved), resized ($resized) or removed ($removed)" }
if {$added != [llength $spare_cells]} { error "spares: $added cells added, [llength $spare_cells] planned" }
