source [file join [file dirname [info script]] setup.tcl]
source $spare_settings
source $::env(SPARE_GROUPS)
source [file join [file dirname [info script]] macro_lead.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# groups: each cell at its planned site, fixed there, the group joined to the placement box that holds it
set regions {}
foreach group $spare_groups {
    lassign $group tag region
    if {$region ne ""} { dict set regions $tag [$block findRegion $region] }
}
set created {}
set tie_nets {}
foreach cell $spare_cells {
    lassign $cell name master x y orient
    if {[$block findInst $name] ne "NULL"} { error "place spares: $name exists already" }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    regexp {^spare_(\d+)_} $name -> tag
    if {[dict exists $regions $tag]} {
        set region [dict get $regions $tag]
        if {$region eq "NULL"} { error "place spares: group $tag names a placement box that the layout lacks" }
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
        if {![dict exists $tie_nets $tie]} { error "place spares: $name.$pin names $tie, which is no tie cell" }
        [$inst findITerm $pin] connect [dict get $tie_nets $tie]
    }
}
global_connect

# every spare input on a tie net, no tie cell above the kit's fanout limit, no output wired
dict for {name inst} $created {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {[$iterm getNet] eq "NULL"} { error "place spares: $name.[$mterm getName] has no supply" }
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} { error "place spares: $name.[$mterm getName] floats" }
            set driver [[$net getFirstOutput] getInst]
            if {![string match sg13g2_tie* [[$driver getMaster] getName]] || ![dict exists $created [$driver getName]]} {
                error "place spares: $name.[$mterm getName] is on [$net getName], which no spare tie cell drives"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $tie_nets $name]} {
            error "place spares: the output of $name is wired to [$net getName]"
        }
    }
}
dict for {name net} $tie_nets {
    set loads [expr {[$net getITermCount] - 1}]
    if {$loads < 1 || $loads > $spare_tie_fanout} { error "place spares: $name ties $loads inputs" }
}

# spares and their tie nets are kept from every later repair
dict for {name inst} $created { $inst setDoNotTouch 1 }
dict for {name net} $tie_nets { $net setDoNotTouch 1 }
puts "place spares: [llength $spare_groups] groups, [dict size $created] cells, [dict size $tie_nets] tie nets"

# the planned sites are free; nothing is legalized
check_placement -verbose -report_file_name $build/spares_placement.rpt

# placed timing at each corner
estimate_parasitics -placement
set report $build/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $report
report_checks -path_delay min -group_path_count 10 -format full_clock >> $report
foreach corner {slow fast} {
    puts [format "place: %s setup wns %.3f ns tns %.3f ns, hold wns %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
set group [lmap {kind count} [concat $spare_kinds [list $spare_tie $spare_tie_count]] { string cat $kind = $count }]
exec python3 scripts/spare_list.py --def $::env(FLOW_OUTPUT).def {*}[concat {*}[lmap lef $lef_files { list --lef $lef }]] \
    --group $group --output $::env(FLOW_OUTPUT)_spares.tsv
