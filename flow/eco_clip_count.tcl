source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] reset_trunk.tcl]
source [file join [file dirname [info script]] extract.tcl]
source $::env(ECO_PATCH)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc save {step} {
    write_db $::build/$step.odb
    write_def $::build/$step.def
}
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc region_at {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} { return $region }
        }
    }
    return NULL
}
proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}
proc repeater_cell {inst} { regexp {^sg13g2_(buf_|inv_|dlygate|dlyb)} [[$inst getMaster] getName] }
# the reset tree is dont_touch from the clock stage on; a new sink or sibling joins it with the hold
# lifted for the connection only
proc join_net {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

# endpoints short of the flow's repair margins, setup at slow and hold at fast; the ECO reports released
# ones and repairs none of them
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

# released timing, on the parasitics that the release extracted
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
stage_report eco_start
set short_at_start [short_of_margin eco_start]

# every released cell is locked and kept from the repairs, so that only the ECO's own cells can move or
# change size; fill goes back once they are placed
set_routing_layers -signal $signal_layers
global_route -start_incremental
remove_fillers
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set released_nets {}
foreach net [$block getNets] { dict set released_nets [$net getName] 1 }
save eco_1_locked

# old cones: their nets keep wires that end on removed pins, so they are routed again
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
}
foreach name $eco_remove {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name to remove" }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}
puts "eco: [llength $eco_remove] cells removed, $emptied nets left empty and removed"
save eco_2_removed

# new cones, flops and the registers that read them
proc eco_net {kind name} {
    if {$kind eq "old"} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { error "eco: released net $name not found" }
    } elseif {$kind eq "new"} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    } else {
        error "eco: a $kind connection ($name) has no place in the layout"
    }
    touch $net
    return $net
}
proc unit_region {register} {
    set unit [lindex [split $register .] 0]
    return [$::block findRegion [string range $unit 2 end]]
}
set created {}
foreach cell $eco_cells {
    lassign $cell name master register pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin kind net} $pins { [$inst findITerm $pin] connect [eco_net $kind $net] }
    set region [unit_region $register]
    if {$region ne "NULL"} { $region addInst $inst }
    dict set created $name $inst
    dict set unit $name [lindex [split $register .] 0]
}
foreach entry $eco_registers {
    lassign $entry name pin kind net
    set iterm [[$block findInst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $kind $net]
}

# new flops are the scan twins of the synthesized ones; their clock, reset, scan enable and scan data
# come from the trees and chains below
set flops {}
foreach flop $eco_flops {
    lassign $flop name master register pins
    if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master -> q drive]} { error "eco: $name is a $master, which has no scan twin" }
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp${q}_$drive] $name]
    set trees {}
    foreach {pin kind net} $pins {
        if {$kind in {clock reset}} {
            dict set trees $pin $net
        } else {
            [$inst findITerm $pin] connect [eco_net $kind $net]
        }
    }
    set region [unit_region $register]
    if {$region ne "NULL"} { $region addInst $inst }
    dict set created $name $inst
    dict set unit $name [lindex [split $register .] 0]
    lappend flops [list $inst $trees]
}
global_connect

# nets that lost every pin to the removal and the rewiring
proc remove_empty_nets {} {
    set count 0
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
            dict unset ::touched $name
            incr count
        }
    }
    return $count
}
puts "eco: [remove_empty_nets] nets left empty by the rewiring removed"

# every net of the new cones has exactly one driver
dict for {name inst} $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set drivers 0
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { incr drivers } }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } }
        if {$drivers != 1} { error "eco: net [$net getName] of $name has $drivers drivers" }
    }
}
puts "eco: [dict size $created] cells created, [llength $flops] of them flops, [llength $eco_registers] register pins rewired"
save eco_3_built

# first places: a cell sits among the drivers of its inputs and the cells that it drives, those of its own
# unit where it has any, and a flop on the cell that drives its data, so that the clip detect
# stays beside the output register it reads and the counter beside the register file
proc unit_of {inst} {
    set name [$inst getName]
    if {[dict exists $::unit $name]} { return [dict get $::unit $name] }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return $unit }
    return ""
}
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} { lappend found [$driver getInst] }
        } elseif {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { lappend found [$other getInst] }
            }
        }
    }
    set own [lmap other $found { expr {[unit_of $other] eq [unit_of $inst] ? $other : [continue]} }]
    expr {[llength $own] ? $own : $found}
}
set placed {}
for {set round 0} {$round < 20} {incr round} {
    set moved 0
    dict for {name inst} $created {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master]} {
            set driver [[[$inst findITerm D] getNet] getFirstOutput]
            set others [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
        } else {
            set others [neighbours $inst]
        }
        set xs {}
        set ys {}
        foreach other $others {
            if {[dict exists $created [$other getName]] && ![dict exists $placed [$other getName]]} continue
            if {![$other isPlaced] && ![dict exists $placed [$other getName]]} continue
            lassign [centre_of $other] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {![dict exists $placed $name] || [dict get $placed $name] ne [list $x $y]} {
            incr moved
            dict set placed $name [list $x $y]
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
            $inst setPlacementStatus PLACED
        }
    }
    if {!$moved} break
}
if {[dict size $placed] != [dict size $created]} { error "eco: [expr {[dict size $created] - [dict size $placed]}] new cells have no placed neighbour" }

# a released net that gains loads further than the branch reach from its driver feeds them through one
# new buffer, placed beside the copy of the signal in the net's own buffer tree that lies nearest to them
# and has fanout to spare, so that no released driver sees the new wire or more loads than the kit allows;
# the repairs below buffer the new branch where it runs long
set branch_reach 150.0
set branch_master sg13g2_buf_2
set branch_fanout 8
set branches 0
set copies 0
proc same_signal_nets {net} {
    set found [list $net]
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $::created [$inst getName]] || ![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found [$out getNet]
                    lappend todo [$out getNet]
                }
            }
        }
    }
    return $found
}
set gaining {}
dict for {name inst} $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $released_nets [$net getName]]} continue
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        dict lappend gaining [$net getName] $iterm
    }
}
dict for {name pins} $gaining {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set port [lindex [$net getBTerms] 0]
        set box [$port getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [centre_of [$driver getInst]] dx dy
    }
    set reach 0
    set cx 0.0
    set cy 0.0
    foreach iterm $pins {
        lassign [centre_of [$iterm getInst]] x y
        set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
        set cx [expr {$cx + $x / double([llength $pins])}]
        set cy [expr {$cy + $y / double([llength $pins])}]
    }
    if {$reach <= $branch_reach * $dbu && [loads_of $net] <= $branch_fanout} continue
    set source NULL
    foreach copy [same_signal_nets $net] {
        set copy_driver [$copy getFirstOutput]
        if {$copy_driver eq "NULL"} {
            set sx $dx
            set sy $dy
        } else {
            lassign [centre_of [$copy_driver getInst]] sx sy
        }
        set room [expr {$branch_fanout - [loads_of $copy] + ($copy eq $net ? [llength $pins] : 0)}]
        if {$room < 1} continue
        set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
        if {$source eq "NULL" || $distance < [lindex $source 1]} { set source [list $copy $distance $room $sx $sy] }
    }
    if {$source eq "NULL"} {
        puts "eco: note: no copy of $name has fanout to spare, its [llength $pins] new loads stay on it"
        continue
    }
    lassign $source source distance room sx sy
    # a copy close enough and with room for all of them takes the new loads itself
    if {$distance <= $branch_reach * $dbu / 2 && $room >= [llength $pins]} {
        if {$source ne $net} {
            foreach iterm $pins {
                $iterm disconnect
                join_net $iterm $source
            }
            touch $source
            incr copies
        }
        continue
    }
    set buffer_name eco_branch_$branches
    set buffer [odb::dbInst_create $block [$db findMaster $branch_master] $buffer_name]
    $buffer setLocation $sx $sy
    $buffer setPlacementStatus PLACED
    set region [region_at $sx $sy]
    if {$region ne "NULL"} { $region addInst $buffer }
    set out [odb::dbNet_create $block ${buffer_name}_net]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $out
    }
    join_net [$buffer findITerm A] $source
    [$buffer findITerm X] connect $out
    touch $source
    touch $out
    dict set created $buffer_name $buffer
    dict set unit $buffer_name [unit_of [[lindex $pins 0] getInst]]
    incr branches
}
puts "eco: $branches released nets feed their new loads through a branch buffer, $copies from a nearer copy"

# repair buffers that served only the removed cones, unless a new cone took them over
set orphans 0
set changed 1
while {$changed} {
    set changed 0
    foreach name $eco_remove_repair {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set out [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
        if {$out ne "" && $out ne "NULL" && ([loads_of $out] > 0 || [$out getBTermCount] > 0)} continue
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        odb::dbInst_destroy $inst
        incr orphans
        set changed 1
    }
}
puts "eco: $orphans of [llength $eco_remove_repair] repair buffers of the old cones removed, the others feed new cones"
remove_empty_nets

# a new flop whose output runs further than the longest wire that the flow allows gets repeaters along
# the way to the middle of its loads
set repeater_master sg13g2_buf_4
set repeaters 0
foreach flop $flops {
    set inst [lindex $flop 0]
    set net [[$inst findITerm Q] getNet]
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    lassign [centre_of $inst] x0 y0
    set x1 0
    set y1 0
    set reach 0
    foreach iterm $loads {
        lassign [centre_of [$iterm getInst]] x y
        set x1 [expr {$x1 + $x / double([llength $loads])}]
        set y1 [expr {$y1 + $y / double([llength $loads])}]
        set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
    }
    set steps [expr {int(ceil($reach / double($max_wire_length * $dbu)))}]
    puts [format "eco: %s reaches %d loads up to %.0f um away" [$inst getName] [llength $loads] [microns $reach]]
    if {$steps < 2} continue
    foreach iterm $loads { $iterm disconnect }
    set driven $net
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {round($x0 + ($x1 - $x0) * $step / double($steps))}]
        set y [expr {round($y0 + ($y1 - $y0) * $step / double($steps))}]
        set name eco_repeater_$repeaters
        set buffer [odb::dbInst_create $block [$db findMaster $repeater_master] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set region [region_at $x $y]
        if {$region ne "NULL"} { $region addInst $buffer }
        set out [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $driven
        [$buffer findITerm X] connect $out
        touch $out
        dict set created $name $buffer
        set driven $out
        incr repeaters
    }
    foreach iterm $loads { $iterm connect $driven }
    puts [format "eco: %s drives %d loads up to %.0f um away, %d repeaters" [$inst getName] [llength $loads] \
        [microns $reach] [expr {$steps - 1}]]
}

# clock, reset and scan enable: each new flop hangs on the nearest leaf of the tree that serves its
# reference register, where the leaf has fanout to spare under the kit's limit; a leaf further away
# than the search radius gets a new sibling beside the flop instead
set tree_fanout 8
set leaf_radius 100.0
proc tree_root {net} {
    set parity 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![repeater_cell [$driver getInst]]} break
        set parity [expr {$parity ^ [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list $net $parity
}
proc pin_loads {net pin} {
    set count 0
    foreach iterm [$net getITerms] { if {[[$iterm getMTerm] getName] eq $pin && [$iterm isInputSignal]} { incr count } }
    return $count
}
proc tree_leaves {root parity pin} {
    set leaves {}
    set nets [list $root 0]
    while {[llength $nets]} {
        set next {}
        foreach {net level} $nets {
            if {$level == $parity && [pin_loads $net $pin] > 0} { lappend leaves $net }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![repeater_cell [$iterm getInst]]} continue
                set inst [$iterm getInst]
                set out [lindex [lmap o [$inst getITerms] { expr {[$o isOutputSignal] ? [$o getNet] : [continue]} }] 0]
                if {$out eq "" || $out eq "NULL"} continue
                lappend next $out [expr {$level ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
            }
        }
        set nets $next
    }
    return $leaves
}
set tree_cells 0
proc hang {inst pin reference} {
    set reference_net [[[$::block findInst $reference] findITerm $pin] getNet]
    lassign [tree_root $reference_net] root parity
    lassign [centre_of $inst] x y
    set best NULL
    set best_distance 0
    foreach leaf [tree_leaves $root $parity $pin] {
        if {[loads_of $leaf] >= $::tree_fanout} continue
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [centre_of [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL" || $best_distance > $::leaf_radius * $::dbu} {
        # a sibling of the nearest leaf, on that leaf's parent net
        set nearest NULL
        foreach leaf [tree_leaves $root $parity $pin] {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL"} continue
            set parent [[[$driver getInst] findITerm A] getNet]
            if {[loads_of $parent] >= $::tree_fanout} continue
            lassign [centre_of [$driver getInst]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$nearest eq "NULL" || $distance < [lindex $nearest 1]} { set nearest [list [$driver getInst] $distance] }
        }
        if {$nearest eq "NULL"} { error "eco: no leaf of [$root getName] with room for a sibling near [$inst getName]" }
        set sibling [lindex $nearest 0]
        set name eco_${pin}_leaf_$::tree_cells
        set buffer [odb::dbInst_create $::block [$sibling getMaster] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set region [$inst getRegion]
        if {$region ne "NULL"} { $region addInst $buffer }
        set best [odb::dbNet_create $::block ${name}_net]
        join_net [$buffer findITerm A] [[$sibling findITerm A] getNet]
        foreach iterm [$buffer getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $best } }
        $buffer setDoNotTouch [$sibling isDoNotTouch]
        $best setDoNotTouch [[[lindex [lmap o [$sibling getITerms] { expr {[$o isOutputSignal] ? $o : [continue]} }] 0] getNet] isDoNotTouch]
        touch [[$sibling findITerm A] getNet]
        dict set ::created $name $buffer
        incr ::tree_cells
        puts "eco: $name beside [$inst getName], a sibling of [$sibling getName]"
    }
    join_net [$inst findITerm $pin] $best
    touch $best
    return $best
}
set scan_reference {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [dict exists $released [$inst getName]]} {
        set scan_reference [$inst getName]
        break
    }
}
foreach flop $flops {
    lassign $flop inst trees
    dict for {pin reference} $trees { hang $inst $pin $reference }
    hang $inst SCE $scan_reference
}

# scan: each new flop joins the shortest of the three chains that pass nearest to it, behind the
# chain's nearest flop, and the balance rule of the floorplan check must still hold
proc scan_successor {net {through 1}} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {([string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && $pin eq "SCD") ||
                ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} { return $iterm }
            if {$through && [repeater_cell $inst]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
            }
        }
    }
    return NULL
}
proc chain {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {1} {
        set next [scan_successor $net]
        if {$next eq "NULL"} { error "eco: chain $index breaks after [llength $members] flops" }
        set inst [$next getInst]
        if {[string match scan_out_gate_* [$inst getName]]} break
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    return $members
}
proc chain_lengths {} {
    set lengths {}
    for {set index 0} {$index < 9} {incr index} { lappend lengths [llength [chain $index]] }
    return $lengths
}
set before_lengths [chain_lengths]
set chain_candidates 3
set stitched {}
foreach flop [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $flops] {
    set inst [lindex $flop 0]
    lassign [centre_of $inst] x y
    set nearest {}
    for {set index 0} {$index < $core_chain_count} {incr index} {
        set best {}
        foreach member [chain $index] {
            if {[string match *first_stage* [$member getName]]} continue
            if {[scan_successor [[$member findITerm Q] getNet] 0] eq "NULL"} continue
            lassign [centre_of $member] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq {} || $distance < [lindex $best 1]} { set best [list $member $distance] }
        }
        if {$best ne {}} { lappend nearest [list $index {*}$best [llength [chain $index]]] }
    }
    set nearest [lrange [lsort -real -index 2 $nearest] 0 [expr {$chain_candidates - 1}]]
    lassign [lindex [lsort -integer -index 3 $nearest] 0] index member distance length
    set next [scan_successor [[$member findITerm Q] getNet] 0]
    set out [[$inst findITerm Q] getNet]
    touch [$next getNet]
    $next disconnect
    $next connect $out
    [$inst findITerm SCD] connect [[$member findITerm Q] getNet]
    touch [[$member findITerm Q] getNet]
    touch $out
    dict lappend stitched $index [$inst getName]
    puts [format "eco: %s joins chain %d behind %s, %.0f um away" [$inst getName] $index [$member getName] [microns $distance]]
}
set after_lengths [chain_lengths]
set core_lengths [lrange $after_lengths 0 [expr {$core_chain_count - 1}]]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$longest - $shortest > max(3, 0.02 * $longest)} { error "eco: chains of $shortest to $longest flops break the balance rule" }
set handle [open $build/scan_chains.log w]
foreach length $after_lengths index [lsearch -all $after_lengths *] {
    puts $handle "scan: chain $index [expr {$index < $core_chain_count ? "core_clk" : "hclk"}] $length flops"
}
close $handle
puts "eco: chains of $before_lengths flops become $after_lengths"
save eco_4_trees

# legal places for the new cells only, with every released cell locked
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose -report_file_name $build/eco_placement.rpt
save eco_5_placed

# repair on the new cells and nets only: the released ones are dont_touch, and a released path that
# still misses is reported, not repaired
set kept_cells [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]} }]
set kept_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set kept [dict create {*}[concat {*}[lmap name [concat $kept_cells $kept_nets] { list $name 1 }]]]
dict for {name inst} $created {
    if {![dict exists $kept $name]} { unset_dont_touch [get_cells [$inst getName]] }
}
foreach net [$block getNets] {
    if {![dict exists $released_nets [$net getName]] && ![dict exists $kept [$net getName]]} { unset_dont_touch [get_nets [$net getName]] }
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
unset_case_analysis [get_ports {scan_en test_mode}]
# the new cells are repaired once, on estimated wires, so they keep twice the flow's electrical margin
# against the routed parasitics
set new_cell_margin [expr {2 * $eco_electrical_margin}]
repair_design -max_wire_length $max_wire_length -slew_margin $new_cell_margin -cap_margin $new_cell_margin
read_sdc $::env(FLOW_SDC)
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name] && ![dict exists $created $name]} {
        dict set created $name $inst
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# the database keeps dont_touch only where the release had it, on the reset tree and its new leaves
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach name $kept_cells { [$block findInst $name] setDoNotTouch 1 }
foreach name $kept_nets { [$block findNet $name] setDoNotTouch 1 }
puts "eco: dont_touch kept on [llength $kept_cells] cells and [llength $kept_nets] nets"
save eco_6_repaired

# fill, then the touched nets routed again
filler_placement $fill_cells
global_connect
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
assign_reset_trunk $block
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_placement -verbose -report_file_name $build/eco_final_placement.rpt
check_antennas -report_file $build/eco_antennas.rpt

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

extract_corners $::env(FLOW_OUTPUT)
stage_report eco_clip_count
set short_at_end [short_of_margin eco_clip_count]
set handle [open $build/eco_figures.txt w]
puts $handle "cells added: $added"
puts $handle "cells removed: $removed"
puts $handle "cells resized: $resized"
puts $handle "cells moved: $moved"
puts $handle "new flops: [llength $flops]"
puts $handle "branch buffers: $branches"
puts $handle "repeaters: $repeaters"
puts $handle "tree leaves added: $tree_cells"
puts $handle "nets routed again: [dict size $touched]"
puts $handle "fill cells placed: $fill"
puts $handle "chains before: $before_lengths"
puts $handle "chains after: $after_lengths"
puts $handle "endpoints short of the repair margins: $short_at_start at the start, $short_at_end at the end"
foreach corner {slow fast} {
    puts $handle [format "%s setup wns %.3f ns, hold wns %.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
with_output_to_variable area { report_design_area }
puts $handle "area: [string trim $area]"
close $handle
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $touched] nets routed again"
if {$moved || $resized} { error "eco: released cells were moved ($moved) or resized ($resized)" }
