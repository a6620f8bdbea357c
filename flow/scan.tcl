source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

# the port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            set net [net_of $inst CLK]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [net_of $inst A]
        } else {
            return ""
        }
    }
    return ""
}

# swap every flop for its mux-D twin, keeping its name, nets and region
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master -> q drive]} continue
    set twin [$db findMaster sg13g2_sdfrbp${q}_$drive]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    if {$region ne "NULL"} { $region addInst $inst }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"
global_connect

# first placement, by wire length alone, to order the chains
global_placement -density $place_density -skip_io

# flops by clock; a flop whose output only feeds the next flop's data pin stays in
# front of it, so no synchronizer's first stage ever ends a chain or feeds anything else
set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set root [clock_root [net_of $inst CLK]]
    if {$root ni {core_clk hclk}} { error "scan: [$inst getName] is clocked from '$root'" }
    dict set domain $inst $root
    lappend flops $inst
}
set successor {}
set predecessor {}
foreach inst $flops {
    set net [net_of $inst Q]
    if {$net eq "NULL" || [$net getBTermCount] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![dict exists $domain $next]} continue
    if {[dict get $domain $next] ne [dict get $domain $inst] || [dict exists $predecessor $next]} continue
    # a pair further apart than the outline allows (the pass-through bus stages at opposite edges) is
    # stitched with its neighbours instead, since each such pair would send the chain back across the block
    if {[info exists scan_pair_reach]} {
        set here [$inst getBBox]
        set there [$next getBBox]
        if {(abs([$here xMin] - [$there xMin]) + abs([$here yMin] - [$there yMin])) / double($dbu) > $scan_pair_reach} continue
    }
    dict set successor $inst $next
    dict set predecessor $next $inst
}
# a synchronizer's first stage is followed by its own second stage, also where a clear sits between them
foreach inst $flops {
    set name [$inst getName]
    set at [string first first_stage $name]
    if {$at < 0} continue
    set prefix [string range $name 0 $at-1]
    set partners {}
    foreach other $flops {
        if {$other ne $inst && [string first $prefix [$other getName]] == 0} { lappend partners $other }
    }
    if {[llength $partners] != 1} { error "scan: [llength $partners] second stages for $name" }
    set partner [lindex $partners 0]
    if {[dict exists $predecessor $partner] && [dict get $predecessor $partner] ne $inst} {
        dict unset successor [dict get $predecessor $partner]
    }
    dict set successor $inst $partner
    dict set predecessor $partner $inst
}
proc group_of {head} {
    set group [list $head]
    while {[dict exists $::successor $head]} {
        set head [dict get $::successor $head]
        if {$head in $group} break
        lappend group $head
    }
    return $group
}
set groups {core_clk {} hclk {}}
set grouped {}
foreach inst $flops {
    if {[dict exists $predecessor $inst] || [dict exists $grouped $inst]} continue
    set group [group_of $inst]
    foreach member $group { dict set grouped $member 1 }
    dict lappend groups [dict get $domain $inst] $group
}
foreach inst $flops {
    if {![dict exists $grouped $inst]} {
        set group [group_of $inst]
        foreach member $group { dict set grouped $member 1 }
        dict lappend groups [dict get $domain $inst] $group
    }
}

# order groups along rows of a serpentine, then cut the order into balanced chains
proc location {group} {
    set box [[lindex $group 0] getBBox]
    list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]
}
proc serpentine {groups strip} {
    set keyed {}
    foreach group $groups {
        lassign [location $group] x y
        set row [expr {int($y / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $group]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}
proc flop_count {groups} {
    set count 0
    foreach group $groups { incr count [llength $group] }
    return $count
}
proc split_even {groups parts} {
    set total [flop_count $groups]
    set chains {}
    set chain {}
    set done 0
    foreach group $groups {
        lappend chain $group
        incr done [llength $group]
        if {[llength $chains] < $parts - 1 && $done >= $total * ([llength $chains] + 1) / double($parts)} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}
# column strips of the core, each walked as a serpentine of its own
set core_groups [lsort -command {apply {{a b} {
    expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}
}}} [dict get $groups core_clk]]
set columns [split_even $core_groups $core_chain_count]
set chains {}
foreach column $columns {
    lappend chains [serpentine $column $scan_strip_height]
}
lappend chains [serpentine [dict get $groups hclk] $scan_strip_height]

# stitch: scan_in[k], Q to SCD along the chain, scan_out[k]
set scan_out_gate_master [$db findMaster sg13g2_and2_1]
set scan_out_buffer_master [$db findMaster sg13g2_buf_2]
set index 0
foreach chain $chains {
    set order [concat {*}$chain]
    if {![llength $order]} { error "scan: chain $index is empty" }
    # the last flop must drive no port of its own
    set last [lindex $order end]
    if {[[net_of $last Q] getBTermCount] > 0} {
        for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
            set group [lindex $chain $i]
            if {[[net_of [lindex $group end] Q] getBTermCount] == 0} {
                set chain [concat [lreplace $chain $i $i] [list $group]]
                break
            }
        }
        set order [concat {*}$chain]
    }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    [[lindex $order 0] findITerm SCD] connect [$scan_in getNet]
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        [$next findITerm SCD] connect [net_of $previous Q]
    }
    # the chain ends on SRAM and window data, unknown until first loaded, so scan_en gates the port:
    # scan_out stays low in operation, as the RTL ties it
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$index"]
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect [net_of [lindex $order end] Q]
    [$gate findITerm B] connect $scan_enable
    set gated_net [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm X] connect $gated_net

    # the port buffer, which buffer_ports does not add behind a new gate
    set buffer [odb::dbInst_create $block $scan_out_buffer_master "scan_out_buffer_$index"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm X] connect $out_net
    puts "scan: chain $index [dict get $domain [lindex $order 0]] [llength $order] flops"
    incr index
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
