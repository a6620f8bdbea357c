# Release 1.3: the read-and-clear views, rewired from the 1.2 spares in metal alone. Every cell and the fill
# stay where they are; the used spares and their tie nets lose dont_touch only while they are rewired; the
# touched nets are routed again incrementally on the signal layers with the reset-trunk rule kept.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] reset_trunk.tcl]
source [file join [file dirname [info script]] extract.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::spare_list $::env(RC_SPARES)
proc save {step} {
    write_db $::build/$step.odb
    write_def $::build/$step.def
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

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

# released timing, on the parasitics that the 1.2 layout extracted
read_spef -corner slow $::env(RC_SPEF_SLOW)
read_spef -corner fast $::env(RC_SPEF_FAST)
stage_report rc_start
set short_at_start [short_of_margin rc_start]

# the connections of the patch, and the spares that it uses
set handle [open $::env(RC_CONNECTIONS)]
set connections {}
foreach line [split [read -nonewline $handle] \n] {
    if {[string match #* $line] || $line eq [join {instance pin net} \t]} continue
    if {[llength [split $line \t]] != 3} { error "read-clear: unparsed line '$line' in $::env(RC_CONNECTIONS)" }
    lappend connections [split $line \t]
}
close $handle
set used {}
foreach connection $connections {
    lassign $connection name pin net
    if {[string match spare_* $name]} { dict set used $name 1 }
}

# each used spare must stand as the spare list gives it: inputs on tie nets, output open
set handle [open $::spare_list]
set rows [split [read -nonewline $handle] \n]
close $handle
set header [split [lindex $rows 1] \t]
set listed {}
foreach line [lrange $rows 2 end] {
    set row {}
    foreach key $header value [split $line \t] { dict set row $key $value }
    dict set listed [dict get $row instance] $row
}
dict for {name _} $used {
    if {![dict exists $listed $name]} { error "read-clear: $name is no spare of $::spare_list" }
    set row [dict get $listed $name]
    if {[dict exists $row state] && [dict get $row state] ne "free"} { error "read-clear: $name is [dict get $row state] in $::spare_list" }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_[dict get $row kind]"} { error "read-clear: $name of the spare list is no [dict get $row kind] of the layout" }
    foreach pair [dict get $row inputs] {
        lassign [split $pair =] pin tie
        set net [[$inst findITerm $pin] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [[$driver getInst] getName] ne $tie} { error "read-clear: $name.$pin is not on the net of $tie, as the spare list says" }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { error "read-clear: the output of spare $name is wired" }
    }
}
puts "read-clear: [llength $connections] connections, [dict size $used] spares"

# the released layout as it stands: every cell with the fill, and each net's wire by length and segments
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    list [$wire getLength] [$wire length]
}
set wires {}
foreach net [$block getNets] { dict set wires [$net getName] [wire_print $net] }
save rc_1_locked

# rewiring; dont_touch is lifted only on used spares and the tie nets they leave, and set back
set_routing_layers -signal $signal_layers
global_route -start_incremental
set lifted {}
set touched {}
set created {}
foreach connection $connections {
    lassign $connection name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "read-clear: no cell $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "read-clear: $name has no pin $pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match rc_* $net_name]} { error "read-clear: no net $net_name" }
        set net [odb::dbNet_create $block $net_name]
        dict set created $net_name 1
    }
    set old [$iterm getNet]
    foreach object [list $inst $old $net] {
        if {$object eq "NULL" || ![$object isDoNotTouch]} continue
        set object_name [$object getName]
        set spare_object [expr {[dict exists $used $object_name] || [regexp {^spare_\d+_tie\d+_net$} $object_name]}]
        if {!$spare_object} { error "read-clear: $object_name is dont_touch and no used spare or its tie net" }
        $object setDoNotTouch 0
        dict set lifted $object_name $object
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name $net
}
dict for {name object} $lifted { $object setDoNotTouch 1 }
dict for {name _} $used { [$block findInst $name] setDoNotTouch 1 }
puts "read-clear: dont_touch lifted for the rewiring and set back on [dict size $lifted] objects: [join [dict keys $lifted] {, }]"

dict for {name net} $touched {
    set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    if {[string match spare_*_tie*_net $name]} {
        if {$drivers != 1} { error "read-clear: tie net $name has $drivers drivers" }
        continue
    }
    if {$drivers + [$net getBTermCount] != 1 || $loads + [$net getBTermCount] < 1} {
        error "read-clear: $name has $drivers drivers and $loads loads"
    }
}
save rc_2_rewired

# the touched nets routed again; every cell and the fill where they are
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
assign_reset_trunk $block
global_route -end_incremental -congestion_report_file $build/rc_congestion.rpt
detailed_route -output_drc $build/rc_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $build/rc_antennas.rpt]
save rc_3_routed
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose -report_file_name $build/rc_placement.rpt

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# figures: cells by master, place and orientation, fill included; nets whose wires changed
set added 0
set removed 0
set resized 0
set moved 0
set seen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $cells $name]} {
        incr added
        puts "read-clear: cell added: $name"
        continue
    }
    lassign [dict get $cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
foreach name [dict keys $cells] { if {![dict exists $seen $name]} { incr removed } }
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $wires $name] || [wire_print $net] ne [dict get $wires $name]} { lappend rerouted $name }
}
set neighbours [lmap name $rerouted { expr {[dict exists $touched $name] ? [continue] : $name} }]
set drc_count 0
if {[file exists $build/rc_drc.rpt]} {
    set handle [open $build/rc_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

# timing on extracted wires, and the paths through the used spares
extract_corners $::env(FLOW_OUTPUT)
stage_report rc
set short_at_end [short_of_margin rc]
set outputs {}
dict for {name _} $used {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal]} { lappend outputs [pin_name $iterm] }
    }
}
set paths $build/rc_paths.rpt
report_checks -path_delay max -corner slow -through [get_pins $outputs] -group_path_count 5 -format full_clock \
    -fields {slew capacitance fanout} > $paths
report_checks -path_delay min -corner fast -through [get_pins $outputs] -group_path_count 5 -format full_clock >> $paths
set through {}
foreach pin $outputs {
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    lappend through [format "%s setup %.3f hold %.3f" $pin $setup $hold]
}

set handle [open $build/rc_figures.txt w]
puts $handle "spares used: [dict size $used]"
puts $handle "connections: [llength $connections]"
puts $handle "cells added: $added"
puts $handle "cells removed: $removed"
puts $handle "cells resized: $resized"
puts $handle "cells moved: $moved"
puts $handle "dont_touch lifted and set back: [join [dict keys $lifted] {, }]"
puts $handle "nets touched: [dict size $touched]"
puts $handle "nets whose wire length or segment count changed: [llength $rerouted], [llength $neighbours] of them neighbours of the touched nets"
puts $handle "router violations left: $drc_count"
puts $handle "antenna violations: $antenna_nets"
puts $handle "endpoints short of the repair margins: $short_at_start at the start, $short_at_end at the end"
foreach corner {slow fast} {
    puts $handle [format "%s setup wns %.3f ns, hold wns %.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $handle "slack through the used spares' outputs (func, worst of both corners):"
foreach line $through { puts $handle "  $line" }
with_output_to_variable area { report_design_area }
puts $handle "area: [string trim $area]"
close $handle
puts "read-clear: $added cells added, $removed removed, $resized resized, $moved moved, [llength $rerouted] nets with new wires, $drc_count router violations, $antenna_nets antenna violations"
if {$added || $removed || $resized || $moved} { error "read-clear: the base layers changed" }
if {$drc_count} { error "read-clear: $drc_count router violations left" }
if {$antenna_nets} { error "read-clear: $antenna_nets nets break the antenna rule" }
