source $::env(CHECK_SETTINGS)
source [file join [file dirname [info script]] .. flow report.tcl]
set failures 0
proc result {ok name text} {
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
}

foreach lef $lef_files { read_lef $lef }

proc microns {value} { expr {$value / double($::dbu)} }
proc box_area {box} { expr {[microns [$box dx]] * [microns [$box dy]]} }
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# outline
set ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($ratio - $aspect) <= 0.01}] aspect [format "core %.2f x %.2f um, %.3f:1 (target %.1f:1)" \
    [microns [$core dx]] [microns [$core dy]] $ratio $aspect]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "note: %.3f of the core is used after placement" [expr {$used / [box_area $core]}]]

# starting utilization, from the components of the layout after the scan swap and before any layout buffer
set handle [open $::env(CHECK_SCAN_DEF)]
set text [read $handle]
close $handle
set components [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
set used 0.0
set count 0
foreach {match name master_name} [regexp -all -inline -line {^\s*- (\S+) (\S+)} $components] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr count
}
# spare groups that the outline plans from the start count with them, as placed
set spare_text ""
if {[info exists spare_groups_planned]} {
    set spares 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr spares
    }
    set spare_text ", $spares spare cells"
}
set start [expr {$used / [box_area $core]}]
result [expr {$count > 0 && abs($start - $utilization) <= 0.01}] utilization [format "%.3f at the start, %d cells and macros%s (target %.2f)" $start $count $spare_text $utilization]

# macros: inside the core, halos, rows kept clear, signal pins facing the core
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == 6}] macros "[llength $macros] macros (6 expected)"
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    result [expr {$inside && [$inst isFixed]}] "macro $name" "fixed inside the core"
    set keepout [$inst getHalo]
    set halo_ok [expr {$keepout ne "NULL"}]
    if {$halo_ok} {
        foreach side {xMin yMin xMax yMax} {
            if {[$keepout $side] < $halo} { set halo_ok 0 }
        }
    }
    result $halo_ok "halo $name" "keep-out of at least $macro_halo um on every side"
    set clear 1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} { set clear 0 }
    }
    result $clear "rows $name" "no placement row within the keep-out"

    # side of the signal pins, and the room in front of it
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + [$pin_box xCenter]}]
        set sum_y [expr {$sum_y + [$pin_box yCenter]}]
        incr count
    }
    set px [expr {$sum_x / $count}]
    set py [expr {$sum_y / $count}]
    set gaps [list south [expr {$py - [$box yMin]}] north [expr {[$box yMax] - $py}] \
        west [expr {$px - [$box xMin]}] east [expr {[$box xMax] - $px}]]
    set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    set room [dict create south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}]]
    set facing [expr {[dict get $room $side] >= 2 * $halo}]
    result $facing "pins $name" "signal pins on the $side side ([$inst getOrient]), [format %.0f [microns [dict get $room $side]]] um of core in front"
}

# placement boxes: none covers a macro that the outline does not allow it
set regions [$block getRegions]
result [expr {[llength $regions] > 0}] "placement boxes" "[llength $regions] boxes in the layout"
foreach region $regions {
    set name [$region getName]
    set allowed [expr {[dict exists $box_macros $name] ? [dict get $box_macros $name] : {}}]
    set covered {}
    foreach box [$region getBoundaries] {
        foreach inst $macros {
            if {![overlaps $box [$inst getBBox]]} continue
            set listed 0
            foreach pattern $allowed {
                if {[string match $pattern [$inst getName]]} { set listed 1 }
            }
            if {!$listed} { lappend covered [$inst getName] }
        }
    }
    set covered [lsort -unique $covered]
    if {[llength $covered]} {
        result 0 "box $name" "covers $covered"
    } elseif {[llength $allowed]} {
        result 1 "box $name" "covers no macro outside $allowed"
    } else {
        result 1 "box $name" "covers no macro"
    }
}

# ports by edge, as the specification gives them
set required {
    carrier_* west bus_in_* west cancel_* west
    bus_out_* east ref_* east
    rx_* north
    ahb_* south core_clk south hclk south core_rst_n south hreset_n south
    scan_en south test_mode south scan_in* south scan_out* south
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach {pattern side} $required {
        if {[string match $pattern $name]} { set edge $side; break }
    }
    if {$edge eq ""} {
        lappend misplaced "$name (no edge given)"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name (not placed)"
        continue
    }
    set pin_box [[lindex $pins 0] getBBox]
    set at [dict create west [expr {[$pin_box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pin_box xMax]}] \
        south [expr {[$pin_box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pin_box yMax]}]]
    if {[dict get $at $edge] != 0} { lappend misplaced "$name (not on the $edge edge)" }
    incr checked
}
result [expr {![llength $misplaced] && $checked > 0}] ports "$checked ports checked[expr {[llength $misplaced] ? ", wrong: [lrange $misplaced 0 9]" : ""}]"

# supply: Metal1 rails, Metal5 and TopMetal1 straps, pins on TopMetal1
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            dict set supply_layers [[$sbox getTechLayer] getName] 1
        }
    }
}
set supply_layers [lsort [dict keys $supply_layers]]
result [expr {$supply_layers eq {Metal1 Metal5 TopMetal1}}] "supply layers" "wires on $supply_layers"
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] { dict set pin_layers [[$pin_box getTechLayer] getName] 1 }
    }
}
result [expr {[dict keys $pin_layers] eq {TopMetal1}}] "supply pins" "on [dict keys $pin_layers]"

# signals: the flow's layer range, and any wire already routed
set top_signal [lindex [split $signal_layers -] 1]
result [expr {$top_signal eq "Metal5"}] "signal layers" "flow routes signals on $signal_layers"
set handle [open $::env(CHECK_DEF)]
set text [read $handle]
close $handle
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set high_wires 0
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $nets] {
    if {$layer in {TopMetal1 TopMetal2}} { incr high_wires }
}
result [expr {$high_wires == 0}] "signal wires" "$high_wires signal wire segments above Metal5"

# a master's shape in the placed macro, for the orientations that keep the macro upright
proc placed_rect {box orient x0 y0 x1 y1} {
    switch $orient {
        R0 { list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] }
        MX { list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}] }
        MY { list [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMin] + $y1}] }
        R180 { list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}] }
        default { error "macro orientation $orient is not upright" }
    }
}

# every SRAM supply stripe on Metal4 has a via up to Metal5 of its own net
set via4 {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            if {[[$via getBottomLayer] getName] eq "Metal4" && [[$via getTopLayer] getName] eq "Metal5"} {
                dict lappend via4 [$net getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
foreach inst $macros {
    set stripes 0
    set joined 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set vias [expr {$net eq "NULL" ? {} : ([dict exists $via4 [$net getName]] ? [dict get $via4 [$net getName]] : {})}]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
                set shape [placed_rect $box $orient [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                incr stripes
                foreach cut $vias {
                    lassign $shape x0 y0 x1 y1
                    lassign $cut cx0 cy0 cx1 cy1
                    if {$cx0 < $x1 && $x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} {
                        incr joined
                        break
                    }
                }
            }
        }
    }
    result [expr {$stripes > 0 && $joined == $stripes}] "stripes [$inst getName]" "$joined of $stripes Metal4 supply stripes have a via to Metal5"
}

# scan chains, traced through buffers, inverters and the delay cells of hold repair
proc is_scan_flop {inst} { string match sg13g2_sdfrbp* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName] }
proc clock_root {net} {
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
# scan inputs and outputs reached from a net through repeaters
proc scan_sinks {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
                set out [[$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
                if {$out ne "NULL"} { lappend todo $out }
            }
        }
    }
    return $found
}
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { dict set flops $inst [clock_root [[$inst findITerm CLK] getNet]] }
}
set visited {}
set lengths {}
set chain_faults {}
for {set index 0} {$index < 9} {incr index} {
    set want [expr {$index < 8 ? "core_clk" : "hclk"}]
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        lappend chain_faults "scan_in\[$index\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set previous ""
    set ended ""
    while {1} {
        set sinks [scan_sinks $net]
        set flop_sinks [lsearch -all -inline -index 0 $sinks flop]
        set port_sinks [lsearch -all -inline -index 0 $sinks port]
        set out_ports [lsearch -all -inline -glob -index 1 $port_sinks scan_out*]
        if {[llength $flop_sinks] == 1 && ![llength $out_ports]} {
            set inst [lindex $flop_sinks 0 1]
            if {[dict exists $visited $inst]} {
                lappend chain_faults "chain $index loops at [$inst getName]"
                break
            }
            dict set visited $inst $index
            if {[dict get $flops $inst] ne $want} { lappend chain_faults "chain $index holds [$inst getName] on [dict get $flops $inst]" }
            if {$previous ne "" && [string match *first_stage* [$previous getName]]} {
                set stem [string range [$previous getName] 0 [string first first_stage [$previous getName]]-1]
                if {[string first $stem [$inst getName]] != 0} { lappend chain_faults "chain $index: [$previous getName] feeds [$inst getName]" }
            }
            set previous $inst
            incr length
            set net [[$inst findITerm Q] getNet]
        } elseif {![llength $flop_sinks] && [llength $out_ports] == 1} {
            set ended [lindex $out_ports 0 1]
            break
        } else {
            lappend chain_faults "chain $index forks or stops after $length flops"
            break
        }
    }
    if {$ended ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at '$ended'" }
    if {$previous ne "" && [string match *first_stage* [$previous getName]]} { lappend chain_faults "chain $index ends on [$previous getName]" }
    lappend lengths $length
}
result [expr {![llength $chain_faults]}] "scan chains" "9 chains of $lengths flops[expr {[llength $chain_faults] ? ", faults: [lrange $chain_faults 0 5]" : ""}]"

# free spare flops with a tied clock may stay off the chains, used ones are held to them
set spare_list [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
set spares {}
if {$spare_list ne "" && [catch {tied_spares $spare_list} spares]} {
    result 0 "spare list" $spares
    set spares {}
}
set unchained {}
set excused 0
dict for {inst root} $flops {
    if {[dict exists $visited $inst]} continue
    if {[$inst getName] in $spares} {
        incr excused
    } else {
        lappend unchained [$inst getName]
    }
}
set coverage "[llength $unchained] of [dict size $flops] scan flops on no chain"
if {$spare_list ne ""} { append coverage ", $excused spare flops with tied clocks excused" }
if {[llength $unchained]} { append coverage ": [lrange $unchained 0 5]" }
result [expr {![llength $unchained]}] "scan coverage" $coverage

set core_lengths [lrange $lengths 0 7]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
result [expr {$longest - $shortest <= max(3, 0.02 * $longest)}] "scan balance" "core_clk chains of $shortest to $longest flops"

puts "[expr {$failures ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}]: $failures failures"
exit [expr {$failures ? 1 : 0}]
