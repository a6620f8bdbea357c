source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] extract.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::spare_list $::env(SPARE_LIST)
proc microns {value} { expr {$value / double($::dbu)} }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc pin_xy {iterm} { lrange [$iterm getAvgXY] 1 2 }
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc repeater_cell {inst} { regexp {^sg13g2_(buf_|inv_|dlygate|dlyb)} [[$inst getMaster] getName] }

# released timing, on the parasitics that the spare layout extracted
read_spef -corner slow $::env(SPARE_SPEF_SLOW)
read_spef -corner fast $::env(SPARE_SPEF_FAST)
stage_report trial_start

# spare buf_4 cells from the spare list, each checked against the layout: same cell, input on its tie
# cell's net, output open
set handle [open $::spare_list]
set lines [lrange [split [read -nonewline $handle] \n] 2 end]
close $handle
set spares {}
foreach line $lines {
    lassign [split $line \t] name kind role x y orient group inputs
    if {$kind ne "buf_4" || $role ne "spare"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_buf_4"} { error "trial: $name of the spare list is no buf_4 of the layout" }
    if {![regexp {^A=(\S+)$} $inputs -> tie]} { error "trial: $name has inputs '$inputs' in the spare list" }
    set tie_net [[$inst findITerm A] getNet]
    set tie_pin [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getFirstOutput]}]
    if {$tie_pin eq "NULL" || [$tie_pin getInst] ne [$block findInst $tie]} {
        error "trial: $name.A is not on the net of $tie, as the spare list says"
    }
    if {[[$inst findITerm X] getNet] ne "NULL"} { error "trial: the output of spare $name is wired" }
    lappend spares $inst
}
puts "trial: [llength $spares] spare buf_4 cells in $::spare_list"

# the signal behind a net, through repeaters back to its source and on to its end pins
proc source_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set inst [$driver getInst]
    if {[repeater_cell $inst]} { return [source_of [[$inst findITerm A] getNet]] }
    return [pin_name $driver]
}
proc end_pins {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[repeater_cell $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend ends {*}[end_pins [$out getNet]] }
            }
        } else {
            lappend ends $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend ends "port [$bterm getName]" }
    return $ends
}

# candidates: released signal nets of several hundred um with one cell driver, none kept dont_touch (the
# reset tree and the tie nets are), no port, and no clock, reset or scan pin at the end of the signal
set reach_floor 400.0
set excluded_pins {CLK GATE RESET_B SCD SCE}
proc latest {pin} {
    set latest ""
    foreach edge {rise fall} {
        set arrival [get_property [get_pins $pin] arrival_max_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e3 && ($latest eq "" || $arrival > $latest)} { set latest $arrival }
    }
    return $latest
}
# stage delay at the slow corner: from the driver's latest input to a load
proc stage_delay {driver load} {
    set start ""
    foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set arrival [latest [pin_name $iterm]]
        if {$arrival ne "" && ($start eq "" || $arrival > $start)} { set start $arrival }
    }
    set end [latest [pin_name $load]]
    if {$start eq "" || $end eq ""} { return "" }
    expr {$end - $start}
}
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getBTermCount] || [string match spare_* [$net getName]]} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1 || ![llength $loads]} continue
    set driver [lindex $drivers 0]
    set from [pin_xy $driver]
    set reach 0
    foreach iterm $loads {
        if {[distance $from [pin_xy $iterm]] >= $reach} {
            set reach [distance $from [pin_xy $iterm]]
            set farthest $iterm
        }
    }
    if {[microns $reach] < $reach_floor} continue

    set stage [stage_delay $driver $farthest]
    if {$stage ne ""} { lappend candidates [list $net $driver $loads $reach $stage $farthest] }
}
set candidates [lsort -real -decreasing -index 4 $candidates]
puts "trial: [llength $candidates] timed released signal nets of $reach_floor um or more"

# the slowest stage whose repeater point has a spare buf_4 within reach: the far loads are those beyond
# half the net's reach, the point lies midway between the driver and their centre, and the spare then
# takes every load nearer to it than to the driver
set spare_offset_limit 50.0
set setup_floor 0.5
set chosen {}
set offsets {}
foreach candidate $candidates {
    lassign $candidate net driver loads reach stage farthest
    set from [pin_xy $driver]
    set far [lmap iterm $loads { expr {[distance $from [pin_xy $iterm]] > $reach / 2 ? $iterm : [continue]} }]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $far {
        lassign [pin_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set point [list [expr {round(([lindex $from 0] + $sum_x / [llength $far]) / 2)}] [expr {round(([lindex $from 1] + $sum_y / [llength $far]) / 2)}]]
    set spare ""
    foreach inst $spares {
        set offset [distance $point [pin_xy [$inst findITerm A]]]
        if {$spare eq "" || $offset < [lindex $spare 1]} { set spare [list $inst $offset] }
    }
    lassign $spare spare offset
    lappend offsets [microns $offset]
    if {$chosen ne ""} continue
    set slack [get_property [get_pins [pin_name $driver]] slack_max]
    set ends [end_pins $net]
    set blocked [lmap end $ends { expr {[string match "port *" $end] || [[$end getMTerm] getName] ni $excluded_pins ? [continue] : [pin_name $end]} }]
    set summary [format "%s (%.0f um, %d loads, stage %.3f ns)" [$net getName] [microns $reach] [llength $loads] $stage]
    if {[llength $blocked]} {
        puts "trial: passed over $summary: the signal ends on [lindex $blocked 0]"
        continue
    }
    if {[microns $offset] > $spare_offset_limit} {
        puts [format "trial: passed over %s: the nearest spare buf_4, %s, lies %.0f um from its repeater point" $summary [$spare getName] [microns $offset]]
        continue
    }
    if {$slack < $setup_floor} {
        puts [format "trial: passed over %s: setup slack %.3f ns at its driver leaves no room for a cell delay" $summary $slack]
        continue
    }
    set spare_xy [pin_xy [$spare findITerm A]]
    set moved [lmap iterm $loads { expr {[distance $spare_xy [pin_xy $iterm]] < [distance $from [pin_xy $iterm]] ? $iterm : [continue]} }]
    set chosen [list $net $driver $loads $reach $stage $farthest $point $spare $offset $moved $slack $ends]
}
if {$chosen eq ""} { error "trial: no long released net has a spare buf_4 within $spare_offset_limit um of its repeater point" }
lassign $chosen net driver loads reach stage farthest point spare offset moved slack ends
set offsets [lsort -real $offsets]
set near [llength [lmap value $offsets { expr {$value <= $spare_offset_limit ? $value : [continue]} }]]
set spare_reach [format "repeater points of the %d nets of %.0f um or more: %d with a spare buf_4 within %.0f um, median distance %.0f um, largest %.0f um" \
    [llength $offsets] $reach_floor $near $spare_offset_limit [lindex $offsets [expr {[llength $offsets] / 2}]] [lindex $offsets end]]
set wire_length [microns [[$net getWire] getLength]]
set net_name [$net getName]
set spare_name [$spare getName]
set report [list \
    "net: $net_name, driven by [pin_name $driver] ([[[$driver getInst] getMaster] getName])" \
    "signal: from [source_of $net] to [join [lmap end $ends { expr {[string match "port *" $end] ? $end : [pin_name $end]} }] {, }]" \
    [format "reach: %.1f um from the driver to the farthest of %d loads, routed length %.1f um" [microns $reach] [llength $loads] $wire_length] \
    [format "slow stage delay from the driver's latest input to the farthest load: %.3f ns" $stage] \
    [format "slow setup slack at the driver: %.3f ns, slew at the farthest load %.3f ns" $slack [get_property [get_pins [pin_name $farthest]] slew_max]] \
    [format "repeater point: (%.1f, %.1f) um" [microns [lindex $point 0]] [microns [lindex $point 1]]] \
    [format "spare: %s at (%.1f, %.1f) um, %s, input pin %.1f um from the repeater point, the nearest of %d spare buf_4" $spare_name \
        {*}[lmap value [$spare getLocation] { microns $value }] [$spare getOrient] [microns $offset] [llength $spares]] \
    "loads moved behind the spare: [join [lmap iterm $moved { pin_name $iterm }] {, }]" \
    "loads left on $net_name: [expr {[llength $loads] - [llength $moved]}]" \
    $spare_reach]
foreach line $report { puts "trial: $line" }

# the released layout as it stands: every cell with fill, and each net's wire by its length and
# segment count
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    list [$wire getLength] [$wire length]
}
set wires {}
foreach other [$block getNets] { dict set wires [$other getName] [wire_print $other] }

# rewiring: spare input from its tie net to the released net, the far loads onto a new net from the
# spare's output; dont_touch is lifted for each connection on the spare, its tie net and any load
# that has it, and set back
set_routing_layers -signal $signal_layers
global_route -start_incremental
set lifted {}
proc reconnect {iterm net} {
    set objects [list [$iterm getInst]]
    if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
    if {$net ne "NULL"} { lappend objects $net }
    set held [lmap object $objects { expr {[$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $held {
        $object setDoNotTouch 0
        dict set ::lifted [$object getName] 1
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} { $iterm connect $net }
    foreach object $held { $object setDoNotTouch 1 }
}
set tie_net [[$spare findITerm A] getNet]
set tie_loads_before [expr {[$tie_net getITermCount] - 1}]
set new_net [odb::dbNet_create $block ${spare_name}_net]
foreach iterm $moved { reconnect $iterm $new_net }
reconnect [$spare findITerm A] $net
reconnect [$spare findITerm X] $new_net
set touched [list $net $new_net $tie_net]
puts "trial: dont_touch lifted for the rewiring and set back on [join [dict keys $lifted] {, }]"
puts "trial: $spare_name.A on $net_name, $spare_name.X drives [$new_net getName] with [llength $moved] loads, [$tie_net getName] keeps [expr {[$tie_net getITermCount] - 1}] of $tie_loads_before loads"

# each touched net has one driver and its loads
foreach touched_net $touched {
    set drivers [llength [lmap iterm [$touched_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
    if {$drivers != 1} { error "trial: [$touched_net getName] has $drivers drivers" }
}

# the touched nets routed again, fill and every cell where they are
foreach touched_net $touched {
    if {[$touched_net getWire] ne "NULL"} { odb::dbWire_destroy [$touched_net getWire] }
}
global_route -end_incremental -congestion_report_file $build/trial_congestion.rpt
detailed_route -output_drc $build/trial_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $build/trial_antennas.rpt]

# the database and DEF are written ahead of the extraction, which drops the router's patches
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# figures of the change: base layers by cell, and the nets whose wires the router changed
set added 0
set removed 0
set changed 0
set seen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $cells $name]} {
        incr added
        puts "trial: cell added: $name"
        continue
    }
    set record [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$record ne [dict get $cells $name]} {
        incr changed
        puts "trial: cell changed: $name, [dict get $cells $name] before, $record after"
    }
}
foreach name [dict keys $cells] { if {![dict exists $seen $name]} { incr removed } }
set rerouted {}
foreach other [$block getNets] {
    set name [$other getName]
    if {![dict exists $wires $name] || [wire_print $other] ne [dict get $wires $name]} { lappend rerouted $name }
}
set touched_names [lmap touched_net $touched { $touched_net getName }]
set neighbours [lmap name $rerouted { expr {$name in $touched_names ? [continue] : $name} }]
set drc_count 0
if {[file exists $build/trial_drc.rpt]} {
    set handle [open $build/trial_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

# timing on extracted wires, and the paths through the spare
extract_corners $::env(FLOW_OUTPUT)
stage_report trial
report_checks -path_delay max -corner slow -through [get_pins $spare_name/X] -format full_clock \
    -fields {slew capacitance fanout} > $build/trial_path.rpt
report_checks -path_delay min -corner fast -through [get_pins $spare_name/X] -format full_clock >> $build/trial_path.rpt
set slack_after [get_property [get_pins [pin_name $driver]] slack_max]
set stage_after [stage_delay $driver $farthest]

set handle [open $build/trial_figures.txt w]
foreach line $report { puts $handle $line }
puts $handle [format "after routing: stage delay %.3f ns to [pin_name $farthest], slow setup slack %.3f ns at the driver, slew at the farthest load %.3f ns" \
    $stage_after $slack_after [get_property [get_pins [pin_name $farthest]] slew_max]]
puts $handle "dont_touch lifted for the rewiring and set back: [join [dict keys $lifted] {, }]"
puts $handle "cells added: $added"
puts $handle "cells removed: $removed"
puts $handle "cells moved, resized or changed in status: $changed"
puts $handle "nets touched: [join $touched_names {, }]"
puts $handle "nets whose wire length or segment count changed: [llength $rerouted], [llength $neighbours] of them neighbours of the touched nets"
puts $handle "neighbours rerouted: [join $neighbours {, }]"
puts $handle "router violations left: $drc_count"
puts $handle "antenna violations: $antenna_nets"
foreach corner {slow fast} {
    puts $handle [format "%s setup wns %.3f ns, hold wns %.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $handle
puts "trial: $added cells added, $removed removed, $changed changed, [llength $rerouted] nets with new wires, $drc_count router violations, $antenna_nets antenna violations"
if {$added || $removed || $changed} { error "trial: the base layers changed" }
