# new cells join the placement box that holds most of their loads, while it stays under the fill limit,
# since a box keeps every other cell out; a buffer of a tree joins once the buffers below it have
proc area_um2 {width height} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {$width * double($height) / ($dbu * $dbu)}
}
proc join_boxes {} {
    set block [ord::get_db_block]
    set room {}
    foreach region [$block getRegions] {
        set area 0.0
        foreach box [$region getBoundaries] {
            set area [expr {$area + [area_um2 [$box getDX] [$box getDY]]}]
        }
        foreach inst [$region getRegionInsts] {
            set master [$inst getMaster]
            set area [expr {$area - [area_um2 [$master getWidth] [$master getHeight]] / $::box_fill_limit}]
        }
        dict set room [$region getName] $area
    }
    set joined 0
    for {set round 0} {$round < 30} {incr round} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
            # where the outline asks for it, the synthesized cells of units without a box stay where the
            # placer put them, because joined to a box they pile up along its edge
            if {[info exists ::box_join_added_only] && [regexp {^u_\w+\.} [$inst getName]]} continue
            set votes {}
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    incr loads
                    set region [[$load getInst] getRegion]
                    if {$region ne "NULL"} { dict incr votes [$region getName] }
                }
            }
            set master [$inst getMaster]
            set need [expr {[area_um2 [$master getWidth] [$master getHeight]] / $::box_fill_limit}]
            dict for {name count} $votes {
                if {2 * $count > $loads && [dict get $room $name] > $need} {
                    [$block findRegion $name] addInst $inst
                    dict set room $name [expr {[dict get $room $name] - $need}]
                    incr changed
                }
            }
        }
        incr joined $changed
        if {!$changed} break
    }
    puts "boxes: $joined new cells joined the placement boxes of their loads"
}
