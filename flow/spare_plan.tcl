source [file join [file dirname [info script]] setup.tcl]
source [expr {[info exists spare_settings] ? $spare_settings : [file join [file dirname [info script]] spare_settings.tcl]}]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set plan_dir $::env(SPARE_PLAN)
file mkdir $plan_dir
proc um {value} { expr {round($value * $::dbu)} }
proc microns {value} { expr {$value / double($::dbu)} }
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}
proc is_fill {inst} { string match sg13g2_fill_* [[$inst getMaster] getName] }

# the group's cells, widest first, so that the widest find room nearest the window's centre
set group_cells {}
set group_sites 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {kind count} [concat $spare_kinds [list $spare_tie $spare_tie_count]] {
    set master [$db findMaster sg13g2_$kind]
    if {$master eq "NULL"} { error "spare plan: the kit has no sg13g2_$kind" }
    set sites [expr {[$master getWidth] / $site_width}]
    for {set n 1} {$n <= $count} {incr n} {
        lappend group_cells [list $kind $n $sites]
        incr group_sites $sites
    }
}
# kinds of one cell a group go nearest the centre, where they serve the most cells, then the pairs, then the ties
set group_cells [lsort -integer -decreasing -index 2 $group_cells]
set group_cells [lsort -command {apply {{a b} {
    set rank {}
    foreach cell [list $a $b] {
        set kind [lindex $cell 0]
        lappend rank [expr {$kind eq $::spare_tie ? 2 : ([dict get $::spare_kinds $kind] == 1 ? 0 : 1)}]
    }
    expr {[lindex $rank 0] - [lindex $rank 1]}
}}} $group_cells]
puts "spare plan: [llength $group_cells] cells a group, [format %.2f [microns [expr {$group_sites * $site_width}]]] um of row"

# macros, their halos and the channels between them
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend macros [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set channels {}
foreach a $macros {
    foreach b $macros {
        if {[string compare [lindex $a 0] [lindex $b 0]] >= 0} continue
        lassign $a - ax0 ay0 ax1 ay1
        lassign $b - bx0 by0 bx1 by1
        set low_y [expr {max($ay0, $by0)}]
        set high_y [expr {min($ay1, $by1)}]
        set low_x [expr {max($ax0, $bx0)}]
        set high_x [expr {min($ax1, $bx1)}]
        if {$low_y < $high_y} {
            set gap_x0 [expr {min($ax1, $bx1)}]
            set gap_x1 [expr {max($ax0, $bx0)}]
            if {$gap_x0 < $gap_x1 && $gap_x1 - $gap_x0 < [um $spare_channel]} { lappend channels [list $gap_x0 $low_y $gap_x1 $high_y] }
        }
        if {$low_x < $high_x} {
            set gap_y0 [expr {min($ay1, $by1)}]
            set gap_y1 [expr {max($ay0, $by0)}]
            if {$gap_y0 < $gap_y1 && $gap_y1 - $gap_y0 < [um $spare_channel]} { lappend channels [list $low_x $gap_y0 $high_x $gap_y1] }
        }
    }
}
puts "spare plan: [llength $macros] macros, [llength $channels] channels narrower than $spare_channel um between them"

# placement boxes and the control units' areas
set boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set units {}
foreach unit $spare_units {
    set area {}
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {$area eq {}} {
            set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $area x0 y0 x1 y1
            set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    if {$area eq {}} { error "spare plan: $unit has no placed cell" }
    dict set units $unit $area
    puts [format "spare plan: %s occupies %.2f %.2f %.2f %.2f" $unit {*}[lmap v $area { microns $v }]]
}

# free sites: every site that no cell but fill covers
set rows {}
set rows_at {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set id [llength $rows]
    lappend rows [dict create name [$row getName] x $x y $y orient [$row getOrient] width [$site getWidth] \
        height [$site getHeight] count [$row getSiteCount]]
    dict lappend rows_at $y $id
    set taken($id) {}
}
set row_height [dict get [lindex $rows 0] height]
proc row_containing {y x0 x1} {
    if {![dict exists $::rows_at $y]} { return -1 }
    foreach id [dict get $::rows_at $y] {
        set row [lindex $::rows $id]
        set start [dict get $row x]
        set end [expr {$start + [dict get $row count] * [dict get $row width]}]
        if {$x0 >= $start && $x1 <= $end} { return $id }
    }
    return -1
}
proc take {id x0 x1} {
    set row [lindex $::rows $id]
    set start [dict get $row x]
    set width [dict get $row width]
    lappend ::taken($id) [list [expr {($x0 - $start) / $width}] [expr {($x1 - $start + $width - 1) / $width}]]
    unset -nocomplain ::free($id)
}
set cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [is_fill $inst] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        set id [row_containing $y [$box xMin] [$box xMax]]
        if {$id < 0} { error "spare plan: [$inst getName] lies on no row" }
        take $id [$box xMin] [$box xMax]
    }
}
proc gaps {id} {
    if {[info exists ::free($id)]} { return $::free($id) }
    set free {}
    set at 0
    foreach span [lsort -integer -index 0 $::taken($id)] {
        lassign $span s0 s1
        if {$s0 > $at} { lappend free [list $at $s0] }
        set at [expr {max($at, $s1)}]
    }
    set count [dict get [lindex $::rows $id] count]
    if {$at < $count} { lappend free [list $at $count] }
    set ::free($id) $free
    return $free
}
puts "spare plan: [llength $rows] rows, [llength $cells] placed standard cells"

# the group's cells in the free sites of rows a and b (b may be -1) between x0 and x1, nearest the
# window's centre first; a list of {kind n row site} or {} where they don't fit
proc pack {a b x0 x1} {
    set free {}
    set room 0
    foreach id [list $a $b] {
        if {$id < 0} continue
        set row [lindex $::rows $id]
        set start [dict get $row x]
        set width [dict get $row width]
        set first [expr {($x0 - $start + $width - 1) / $width}]
        set last [expr {($x1 - $start) / $width}]
        foreach gap [gaps $id] {
            lassign $gap g0 g1
            set g0 [expr {max($g0, $first)}]
            set g1 [expr {min($g1, $last)}]
            if {$g1 - $g0 >= 4} {
                lappend free [list $id $g0 $g1]
                incr room [expr {$g1 - $g0}]
            }
        }
    }
    if {$room < $::group_sites} { return {} }
    set placed {}
    foreach cell $::group_cells {
        lassign $cell kind n sites
        set best -1
        set best_cost 0
        set index 0
        foreach gap $free {
            lassign $gap id g0 g1
            if {$g1 - $g0 >= $sites} {
                set row [lindex $::rows $id]
                set centre [expr {(($x0 + $x1) / 2 - [dict get $row x]) / [dict get $row width]}]
                set at [expr {min(max($centre - $sites / 2, $g0), $g1 - $sites)}]
                set cost [expr {abs($at + $sites / 2 - $centre)}]
                if {$best < 0 || $cost < $best_cost} {
                    set best $index
                    set best_cost $cost
                    set best_at $at
                }
            }
            incr index
        }
        if {$best < 0} { return {} }
        lassign [lindex $free $best] id g0 g1
        set split {}
        if {$best_at - $g0 >= 4} { lappend split [list $id $g0 $best_at] }
        if {$g1 - $best_at - $sites >= 4} { lappend split [list $id [expr {$best_at + $sites}] $g1] }
        set free [lreplace $free $best $best {*}$split]
        lappend placed [list $kind $n $id $best_at $sites]
    }
    return $placed
}

# a window's rows and region: it must avoid the channels and lie wholly inside one placement box or
# outside all of them, and, for a control unit's group, inside the unit's area
proc window_region {box within} {
    foreach channel $::channels { if {[overlaps $box $channel]} { return - } }
    if {$within ne {} && ![inside $box $within]} { return - }
    set found ""
    foreach entry $::boxes {
        lassign $entry name x0 y0 x1 y1
        set region [list $x0 $y0 $x1 $y1]
        if {[inside $box $region]} { return $name }
        if {[overlaps $box $region]} { return - }
    }
    return $found
}

# the window nearest a point that takes a whole group, a window's half width counted as distance
proc place_group {x y within} {
    set step [um $::spare_window_step]
    foreach reach [list $::spare_shift [expr {2 * $::spare_shift}]] {
        set shift [um $reach]
        set candidates {}
        dict for {row_y ids} $::rows_at {
            set dy [expr {abs($row_y + $::row_height - $y)}]
            if {$dy > $shift} continue
            for {set dx 0} {$dx <= $shift} {incr dx $step} {
                foreach sign [expr {$dx ? {1 -1} : {1}}] {
                    foreach window $::spare_windows {
                        lappend candidates [list [expr {$dx + $dy + [um $window] / 2}] $row_y [expr {$x + $sign * $dx}] $window]
                    }
                }
            }
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate cost row_y cx window
            set half [expr {[um $window] / 2}]
            set x0 [expr {$cx - $half}]
            set x1 [expr {$cx + $half}]
            set a [row_containing $row_y $x0 $x1]
            if {$a < 0} continue
            set b [row_containing [expr {$row_y + $::row_height}] $x0 $x1]
            set top [expr {$row_y + ($b < 0 ? 1 : 2) * $::row_height}]
            set region [window_region [list $x0 $row_y $x1 $top] $within]
            if {$region eq "-"} continue
            set placed [pack $a $b $x0 $x1]
            if {![llength $placed]} continue
            foreach cell $placed {
                lassign $cell kind n id site sites
                lappend ::taken($id) [list $site [expr {$site + $sites}]]
                unset -nocomplain ::free($id)
            }
            set centre [list $cx [expr {$row_y + $::row_height}]]
            puts [format "spare plan: group at %.1f %.1f, window %s um, %.1f um from its target" \
                {*}[lmap v $centre { microns $v }] $window [microns [distance $centre [list $x $y]]]]
            return [list $placed $region $window $centre]
        }
    }
    return {}
}

# nodes of the staggered lattice, in the phase that leaves the fewest nodes with cells nearest them; a node
# with fewer than spare_node_cells cells nearest is dropped, and the reach check below covers its cells
set core [$block getCoreArea]
set radius [um $spare_grid_radius]
proc lattice {phase_x phase_y} {
    set core $::core
    set nodes {}
    for {set j -1} {[$core yMin] + $phase_y + $j * $::radius < [$core yMax] + $::radius} {incr j} {
        for {set i -1} {1} {incr i} {
            set x [expr {[$core xMin] + $phase_x + 2 * $i * $::radius + (($j + 2) % 2) * $::radius}]
            if {$x >= [$core xMax] + 2 * $::radius} break
            lappend nodes [list $x [expr {[$core yMin] + $phase_y + $j * $::radius}]]
        }
    }
    return $nodes
}
proc nearest_counts {nodes cells} {
    set counts {}
    foreach cell $cells {
        set best -1
        set best_distance 0
        set index 0
        foreach node $nodes {
            set d [distance $cell $node]
            if {$best < 0 || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        dict incr counts $best
    }
    return $counts
}
set sample [lmap {cell -} $cells { set cell }]
set sample [lmap {cell - - - -} $sample { set cell }]
set best_phase {}
foreach phase_y [list 0 [expr {$radius / 4}] [expr {$radius / 2}] [expr {3 * $radius / 4}]] {
    foreach phase_x [list 0 [expr {$radius / 2}] $radius [expr {3 * $radius / 2}]] {
        set nodes [lattice $phase_x $phase_y]
        set kept 0
        dict for {index count} [nearest_counts $nodes $sample] {
            if {$count * 10 >= $spare_node_cells} { incr kept }
        }
        if {$best_phase eq {} || $kept < [lindex $best_phase 0]} { set best_phase [list $kept $phase_x $phase_y] }
    }
}
lassign $best_phase - phase_x phase_y
set nodes [lattice $phase_x $phase_y]
set nearest_count {}
dict for {index count} [nearest_counts $nodes $cells] {
    if {$count >= $spare_node_cells} { dict set nearest_count $index $count }
}
puts [format "spare plan: lattice phase %.1f %.1f um" [microns $phase_x] [microns $phase_y]]

proc on_rows {node} {
    lassign $node x y
    foreach {row_y ids} $::rows_at {
        if {$y >= $row_y && $y < $row_y + $::row_height && [row_containing $row_y $x $x] >= 0} { return 1 }
    }
    return 0
}
set groups {}
set dropped 0
set merged 0
set index 0
set blocked {}
foreach node $nodes {
    if {![dict exists $nearest_count $index]} {
        incr dropped
    } elseif {[on_rows $node]} {
        set result [place_group {*}$node {}]
        if {![llength $result]} { error "spare plan: no window for the node at [lmap v $node { microns $v }]" }
        lappend groups [list lattice $node {*}$result]
    } else {
        lappend blocked $node
    }
    incr index
}
# a node on a macro, its halo or off the rows moves to the nearest free rows, unless a group already
# lies within a radius of where it lands
foreach node $blocked {
    set result [place_group {*}$node {}]
    if {![llength $result]} { error "spare plan: no window for the node at [lmap v $node { microns $v }]" }
    set centre [lindex $result 3]
    set near 0
    foreach group $groups { if {[distance $centre [lindex $group 5]] < $radius} { set near 1 } }
    if {$near} {
        foreach cell [lindex $result 0] {
            lassign $cell kind n id site sites
            set ::taken($id) [lsearch -all -inline -not -exact $::taken($id) [list $site [expr {$site + $sites}]]]
            unset -nocomplain ::free($id)
        }
        incr merged
        continue
    }
    lappend groups [list lattice $node {*}$result]
}
puts "spare plan: [llength $nodes] lattice nodes of radius $spare_grid_radius um, $dropped with no cell nearest, $merged blocked and landing beside a group, [llength $groups] groups"

# each control unit holds its own groups, inside the area of its placed cells
proc group_box {group} {
    set x0 {}
    foreach cell [lindex $group 2] {
        lassign $cell kind n id site sites
        set row [lindex $::rows $id]
        set left [expr {[dict get $row x] + $site * [dict get $row width]}]
        set right [expr {$left + $sites * [dict get $row width]}]
        set bottom [dict get $row y]
        set top [expr {$bottom + [dict get $row height]}]
        if {$x0 eq {}} {
            lassign [list $left $bottom $right $top] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, $left)}]
            set y0 [expr {min($y0, $bottom)}]
            set x1 [expr {max($x1, $right)}]
            set y1 [expr {max($y1, $top)}]
        }
    }
    list $x0 $y0 $x1 $y1
}
dict for {unit area} $units {
    set held [llength [lmap group $groups { expr {[inside [group_box $group] $area] ? 1 : [continue]} }]]
    lassign $area x0 y0 x1 y1
    set added 0
    # further groups at the unit's cells' centre of mass, then at the middle of each half of the area
    set xs 0.0
    set ys 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]]} continue
        set box [$inst getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    set targets [list [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]]
    if {$x1 - $x0 >= $y1 - $y0} {
        lappend targets [list [expr {$x0 + ($x1 - $x0) / 4}] [expr {($y0 + $y1) / 2}]] [list [expr {$x1 - ($x1 - $x0) / 4}] [expr {($y0 + $y1) / 2}]]
    } else {
        lappend targets [list [expr {($x0 + $x1) / 2}] [expr {$y0 + ($y1 - $y0) / 4}]] [list [expr {($x0 + $x1) / 2}] [expr {$y1 - ($y1 - $y0) / 4}]]
    }
    foreach target $targets {
        if {$held >= $spare_unit_groups} break
        set result [place_group {*}$target $area]
        if {![llength $result]} continue
        lappend groups [list $unit $target {*}$result]
        incr held
        incr added
    }
    if {$held < $spare_unit_groups} { error "spare plan: $unit holds $held groups, fewer than $spare_unit_groups" }
    puts "spare plan: $unit holds $held groups, $added added for it"
}

# reach bound: a cell's distance to a group's centre plus the group's own spread, the furthest of its
# kinds from that centre
proc group_spread {group} {
    set centre [lindex $group 5]
    set nearest {}
    foreach cell [lindex $group 2] {
        lassign $cell kind n id site sites
        if {$kind eq $::spare_tie} continue
        set row [lindex $::rows $id]
        set x [expr {[dict get $row x] + ($site + $sites / 2.0) * [dict get $row width]}]
        set y [expr {[dict get $row y] + [dict get $row height] / 2.0}]
        set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {![dict exists $nearest $kind] || $d < [dict get $nearest $kind]} { dict set nearest $kind $d }
    }
    tcl::mathfunc::max {*}[dict values $nearest]
}
# a cell's reach to each kind is checked among the few groups nearest it, and only where the bound
# above passes the planned reach
proc kind_places {group} {
    set places {}
    foreach cell [lindex $group 2] {
        lassign $cell kind n id site sites
        if {$kind eq $::spare_tie} continue
        set row [lindex $::rows $id]
        dict lappend places $kind [list [expr {[dict get $row x] + round(($site + $sites / 2.0) * [dict get $row width])}] \
            [expr {[dict get $row y] + [dict get $row height] / 2}]]
    }
    return $places
}
proc worst_reach {} {
    set spreads [lmap group $::groups { group_spread $group }]
    set places [lmap group $::groups { kind_places $group }]
    set limit [um $::spare_reach]
    set worst -1
    foreach cell $::cells {
        set bound -1
        set near {}
        foreach group $::groups spread $spreads kinds $places {
            set d [distance $cell [lindex $group 5]]
            lappend near [list $d $kinds]
            if {$bound < 0 || $d + $spread < $bound} { set bound [expr {$d + $spread}] }
        }
        if {$bound <= $limit} {
            set reach $bound
        } else {
            set reach 0
            set near [lrange [lsort -integer -index 0 $near] 0 3]
            foreach {kind -} [lindex $near 0 1] {
                set best -1
                foreach entry $near {
                    foreach place [dict get [lindex $entry 1] $kind] {
                        set d [distance $cell $place]
                        if {$best < 0 || $d < $best} { set best $d }
                    }
                }
                set reach [expr {max($reach, $best)}]
            }
        }
        if {$reach > $worst} {
            set worst $reach
            set worst_cell $cell
        }
    }
    list $worst $worst_cell
}
set extra 0
while {1} {
    lassign [worst_reach] worst worst_cell
    puts [format "spare plan: reach bound %.1f um, at %.1f %.1f" [microns $worst] {*}[lmap v $worst_cell { microns $v }]]
    if {$worst <= [um $spare_reach]} break
    if {$extra >= $spare_extra_groups} { error "spare plan: the reach bound stays above $spare_reach um after $extra added groups" }
    set result [place_group {*}$worst_cell {}]
    if {![llength $result]} { error "spare plan: no window near [lmap v $worst_cell { microns $v }]" }
    lappend groups [list reach $worst_cell {*}$result]
    incr extra
}

# groups numbered from the south-west, row by row; inputs on the nearest tie cell with room
proc cell_place {cell} {
    lassign $cell kind n id site sites
    set row [lindex $::rows $id]
    list [expr {[dict get $row x] + $site * [dict get $row width]}] [dict get $row y] [dict get $row orient] \
        [expr {[dict get $row x] + ($site + $sites / 2.0) * [dict get $row width]}]
}
set groups [lsort -command {apply {{a b} {
    set ya [lindex [group_box $a] 1]
    set yb [lindex [group_box $b] 1]
    if {$ya != $yb} { return [expr {$ya < $yb ? -1 : 1}] }
    expr {[lindex [group_box $a] 0] < [lindex [group_box $b] 0] ? -1 : 1}
}}} $groups]
set plan {}
set table {}
set number 0
foreach group $groups {
    lassign $group origin node placed region window centre
    set tag [format %02d [incr number]]
    set ties {}
    set spares {}
    foreach cell $placed {
        lassign $cell kind n
        lassign [cell_place $cell] x y orient middle
        set master [$db findMaster sg13g2_$kind]
        if {$kind eq $spare_tie} {
            dict set ties spare_${tag}_tie$n [list $middle $y $spare_tie_fanout]
            lappend table [list spare_${tag}_tie$n sg13g2_$kind $x $y $orient {}]
        } else {
            set inputs {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { lappend inputs [$mterm getName] }
            }
            lappend spares [list spare_${tag}_${kind}_$n sg13g2_$kind $x $y $orient [lsort $inputs] $middle]
        }
    }
    foreach spare [lsort -real -index 6 $spares] {
        lassign $spare name master x y orient inputs middle
        set wiring {}
        foreach pin $inputs {
            set best ""
            dict for {tie record} $ties {
                lassign $record tx ty room
                if {$room < 1} continue
                set d [expr {abs($tx - $middle) + abs($ty - $y)}]
                if {$best eq "" || $d < $best_distance} {
                    set best $tie
                    set best_distance $d
                }
            }
            if {$best eq ""} { error "spare plan: group $tag has more inputs than its tie cells take" }
            dict set ties $best [lreplace [dict get $ties $best] 2 2 [expr {[lindex [dict get $ties $best] 2] - 1}]]
            lappend wiring $pin $best
        }
        lappend table [list $name $master $x $y $orient $wiring]
    }
    set box [group_box $group]
    lappend plan [list $tag $region $origin $window {*}[lmap v $box { microns $v }]]
}

set handle [open $plan_dir/groups.tcl w]
puts $handle "# generated by flow/spare_plan.tcl from $::env(FLOW_INPUT_DB)"
puts $handle "set spare_groups \{"
foreach group $plan { puts $handle "    [list $group]" }
puts $handle "\}"
puts $handle "set spare_cells \{"
foreach row $table { puts $handle "    [list $row]" }
puts $handle "\}"
close $handle

set handle [open $plan_dir/cells.tsv w]
puts $handle "# generated by flow/spare_plan.tcl from $::env(FLOW_INPUT_DB)"
puts $handle "instance\tmaster\tx0_um\ty0_um\tx1_um\ty1_um"
foreach row $table {
    lassign $row name master x y
    set m [$db findMaster $master]
    puts $handle [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $master [microns $x] [microns $y] \
        [microns [expr {$x + [$m getWidth]}]] [microns [expr {$y + [$m getHeight]}]]]
}
close $handle

set handle [open $plan_dir/plan.txt w]
puts $handle "lattice radius: $spare_grid_radius um, nodes [llength $nodes], dropped $dropped"
puts $handle "groups: [llength $plan] ([llength [lsearch -all -index 0 $groups lattice]] lattice, [expr {[llength $groups] - [llength [lsearch -all -index 0 $groups lattice]] - $extra}] for control units, $extra for reach)"
puts $handle "cells: [llength $table] ([expr {[llength $plan] * [llength $group_cells]}] planned)"
puts $handle [format "reach bound: %.1f um" [microns $worst]]
dict for {unit area} $units {
    set held [lmap group $plan { expr {[inside [list [um [lindex $group 4]] [um [lindex $group 5]] [um [lindex $group 6]] [um [lindex $group 7]]] $area] ? [lindex $group 0] : [continue]} }]
    puts $handle "$unit: groups $held"
}
puts $handle "group\tregion\torigin\twindow_um\tx0_um\ty0_um\tx1_um\ty1_um"
foreach group $plan { puts $handle [join [lmap v $group { if {$v eq ""} { string cat - } else { set v } }] \t] }
close $handle
puts "spare plan: [llength $plan] groups, [llength $table] cells"
