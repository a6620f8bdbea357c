source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] boxes.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc slow_arrival {inst pin} {
    get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==$pin"] arrival_max_rise
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# reset tree: the placement's repairs leave chains of two dozen buffers between the reset select and
# the flops, too slow for the reset's 7.5 ns bound in shift mode, where the select passes core_rst_n
# itself; the chains are taken out and the flops are fed by a tree that splits them into quadrants at
# each level
proc buffer_or_inverter {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
set roots {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    while {[$net getFirstOutput] ne "NULL" && [buffer_or_inverter [[$net getFirstOutput] getInst]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    dict incr roots [$net getName]
}
set reset_root [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]]

# the buffers and inverters under a net are taken out; its other loads, with the parity of the
# inverters above each, are returned disconnected
proc strip_tree {root} {
    set tree {}
    set loads {}
    set nets [list $root 0]
    while {[llength $nets]} {
        set next {}
        foreach {net parity} $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[buffer_or_inverter $inst]} {
                    lappend tree $inst
                    lappend next [output_net $inst] [expr {$parity ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
                } else {
                    lappend loads $iterm $parity
                }
            }
        }
        set nets $next
    }
    foreach {iterm parity} $loads { $iterm disconnect }
    foreach inst $tree {
        set net [output_net $inst]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} { odb::dbNet_destroy $net }
    }
    puts "clock: [llength $tree] buffers and inverters taken out under [$root getName]"
    return $loads
}
set loads [strip_tree $reset_root]

# the port's own buffer feeds the select and the synchronizers directly, and the select stands beside it
set port_buffer [[lindex [[[$block findBTerm core_rst_n] getNet] getITerms] 0] getInst]
foreach {iterm parity} [strip_tree [output_net $port_buffer]] {
    if {$parity} { error "clock: core_rst_n reaches [[$iterm getInst] getName] inverted" }
    $iterm connect [output_net $port_buffer]
}
set select [[$reset_root getFirstOutput] getInst]
$select setLocation {*}[$port_buffer getLocation]
$select setPlacementStatus PLACED

proc centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[$pin getInst] getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
    }
    list [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]
}
proc median {values} { lindex [lsort -integer $values] [expr {[llength $values] / 2}] }
set reset_buffers 0
proc tree_buffer {net location master} {
    set name reset_tree_$::reset_buffers
    incr ::reset_buffers
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    return $out
}
proc grow_tree {net origin pins depth} {
    if {[llength $pins] <= $::reset_leaf_fanout} {
        foreach pin $pins { $pin connect $net }
        return
    }
    set xs [lmap pin $pins { [[$pin getInst] getBBox] xCenter }]
    set ys [lmap pin $pins { [[$pin getInst] getBBox] yCenter }]
    set parts {}
    if {[llength $pins] > 4 * $::reset_leaf_fanout} {
        set mx [median $xs]
        set my [median $ys]
        foreach pin $pins x $xs y $ys {
            dict lappend parts [expr {($x >= $mx) + 2 * ($y >= $my)}] $pin
        }
    } else {
        # the last level cuts the group into full leaves along its longer side
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set order [lsort -integer -index $axis [lmap pin $pins x $xs y $ys { list $pin $x $y }]]
        set size [expr {int(ceil([llength $pins] / ceil([llength $pins] / double($::reset_leaf_fanout))))}]
        for {set i 0} {$i < [llength $order]} {incr i $size} {
            dict set parts $i [lmap item [lrange $order $i [expr {$i + $size - 1}]] { lindex $item 0 }]
        }
    }
    set master [lindex $::reset_buffer_sizes [expr {min($depth, [llength $::reset_buffer_sizes] - 1)}]]
    lassign $origin x0 y0
    dict for {part group} $parts {
        if {![llength $group]} continue
        # a long branch gets its own driver beside the parent and repeaters on the way, so that no
        # upper net of the tree is long enough for its neighbours to throw it
        set location [centre $group]
        lassign $location x1 y1
        set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / ($::reset_repeater_spacing * $::dbu)))}]
        if {$steps < 2} { set steps 0 }
        set branch $net
        for {set step 0} {$step < $steps} {incr step} {
            set x [expr {round($x0 + ($x1 - $x0) * $step / double($steps))}]
            set y [expr {round($y0 + ($y1 - $y0) * $step / double($steps))}]
            set branch [tree_buffer $branch [list $x $y] [lindex $::reset_buffer_sizes 0]]
        }
        grow_tree [tree_buffer $branch $location $master] $location $group [expr {$depth + 1}]
    }
}
set even {}
set odd {}
foreach {iterm parity} $loads {
    if {$parity} { lappend odd $iterm } else { lappend even $iterm }
}
# the way from the select to the centre of the flops is long, so it gets repeaters
set net [tree_buffer $reset_root [$select getLocation] [lindex $reset_buffer_sizes 0]]
lassign [$select getLocation] x0 y0
lassign [centre $even] x1 y1
set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / ($reset_repeater_spacing * $dbu)))}]
for {set step 1} {$step < $steps} {incr step} {
    set location [list [expr {round($x0 + ($x1 - $x0) * $step / double($steps))}] [expr {round($y0 + ($y1 - $y0) * $step / double($steps))}]]
    set net [tree_buffer $net $location [lindex $reset_buffer_sizes 0]]
}
set trunk [tree_buffer $net [list $x1 $y1] [lindex $reset_buffer_sizes 0]]
grow_tree $trunk [list $x1 $y1] $even 0
if {[llength $odd]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] reset_tree_inverter]
    $inverter setLocation {*}[$select getLocation]
    $inverter setPlacementStatus PLACED
    set inverted [odb::dbNet_create $block reset_tree_inverted]
    [$inverter findITerm A] connect $reset_root
    [$inverter findITerm Y] connect $inverted
    grow_tree $inverted [$select getLocation] $odd 1
}
puts "clock: reset tree under [$reset_root getName]: $reset_buffers buffers for [llength $even] loads ([llength $odd] inverted)"

# the repairs see this tree only in the functional mode, where it has slack to spare, so it is kept as
# built; its trunk gets its routing rule before global routing
foreach inst [$block getInsts] {
    if {![string match reset_tree_* [$inst getName]]} continue
    set net [output_net $inst]
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$net getName]]
}

# electrical repair with scan enable and test mode free, since their constant nets show no slew in the
# functional mode; the reset net gets its tree here
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
read_sdc $::env(FLOW_SDC)
global_connect
join_boxes
detailed_placement

# the SRAM clock pins stay off the register tree while it is built, and are hung on an early tap below
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $sram_clock_pin]
    dict set macros $inst [$pin getNet]
    $pin disconnect
}

# register trees: leaves drive at most eight pins, the kit's fanout limit, and skew is bounded so that
# the builder spends none on data paths
set_routing_layers -signal $signal_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_leaf_fanout \
    -max_skew $clock_max_skew -apply_ndr none
report_cts -out_file $build/clock_tree.rpt
join_boxes
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# every buffer of a clock's tree
proc tree_buffers {root_net} {
    set found {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                set out [[$inst findITerm X] getNet]
                if {$out eq "NULL"} continue
                lappend found $inst
                lappend next $out
            }
        }
        set nets $next
    }
    return $found
}
set core_root [[$block findBTerm core_clk] getNet]

# mean arrival at the core_clk registers, clock gates and macros aside
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [mean $arrivals]
puts [format "clock: core_clk registers %d, slow arrival %.3f to %.3f ns, mean %.3f ns" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $register_mean]

# SRAM branches: each macro gets a buffer in front of its clock pin, fed from the nearest tree buffer whose
# output leads the register mean by the SRAM lead and the branch's own delay, so that the macro's inputs
# meet hold without delay cells and its read data get the same time
set core_buffers [tree_buffers $core_root]
proc nearest_tap {x y low high} {
    set best ""
    set best_distance 0
    foreach inst $::core_buffers {
        set arrival [slow_arrival $inst X]
        if {$arrival < $low || $arrival > $high} continue
        # the kit's fanout limit binds the tap too
        set loads [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
        if {$loads >= $::clock_leaf_fanout} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "clock: no tree buffer between [format %.3f $low] and [format %.3f $high] ns" }
    return $best
}
set master [[ord::get_db] findMaster $sram_clock_buffer]
set branches {}
set index 0
dict for {inst old_net} $macros {
    set pin [$inst findITerm $sram_clock_pin]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$inst getBBox]
    set reach [expr {round(($macro_halo + 2.0) * $dbu)}]
    if {abs($y - [$macro_box yMin]) < abs($y - [$macro_box yMax])} {
        set y [expr {[$macro_box yMin] - $reach}]
    } else {
        set y [expr {[$macro_box yMax] + $reach}]
    }
    set high [expr {$register_mean - $sram_lead}]
    set tap [nearest_tap $x $y [expr {$high - $sram_tap_window}] $high]
    set branch_net [odb::dbNet_create $block sram_clock_$index]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$tap findITerm X] getNet]
    [$buffer findITerm X] connect $branch_net
    $pin connect $branch_net
    if {[$old_net getITermCount] == 0 && [$old_net getBTermCount] == 0} { odb::dbNet_destroy $old_net }
    dict set branches $inst [list $buffer $tap $x $y]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# second pass: the branch's own delay, now known, moves the tap earlier
dict for {inst branch} $branches {
    lassign $branch buffer tap x y
    set delay [expr {[slow_arrival $inst $sram_clock_pin] - [slow_arrival $tap X]}]
    set high [expr {$register_mean - $sram_lead - $delay}]
    set input [$buffer findITerm A]
    $input disconnect
    # where every tree buffer of the earlier window is full, the branch keeps the first pass's tap
    if {[catch {nearest_tap $x $y [expr {$high - $sram_tap_window}] $high} found]} {
        puts "clock: [$inst getName] keeps [$tap getName] ($found)"
    } else {
        set tap $found
    }
    $input connect [[$tap findITerm X] getNet]
    dict set branches $inst [list $buffer $tap $x $y]
}
estimate_parasitics -placement
dict for {inst branch} $branches {
    lassign $branch buffer tap x y
    set box [$tap getBBox]
    puts [format "clock: %s on %s at %.0f um, clock pin %.3f ns, %.3f ns ahead of the register mean" \
        [$inst getName] [$tap getName] [microns [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]] \
        [slow_arrival $inst $sram_clock_pin] [expr {$register_mean - [slow_arrival $inst $sram_clock_pin]}]]
}

# a clock of ten registers or fewer may be left without a tree, which sign-off fails
foreach clock_port {core_clk hclk} {
    set net [[$block findBTerm $clock_port] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {[$iterm isClocked]} { incr direct }
    }
    if {$direct > 0} {
        insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${clock_port}_root \
            -net_name ${clock_port}_root
        puts "clock: $clock_port drove $direct clock pins directly, root buffer added"
    }
}

# setup, then hold with the SRAM margin, at both corners
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
join_boxes

# macro pins over their slew or load limit get a buffer in front of the pin, clear of the halo
with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
set mended {}
foreach line [split $violations \n] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {![llength $pin] || $name in $mended} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [$box yMin]]
    set reach [expr {$macro_halo + 2.0}]
    set y [expr {abs($y - [microns [$macro_box yMin]]) < abs($y - [microns [$macro_box yMax]]) ? \
        [microns [$macro_box yMin]] - $reach : [microns [$macro_box yMax]] + $reach}]
    if {[$iterm isInputSignal]} {
        set buffer [insert_buffer -load_pins $pin -buffer_cell $pin_buffer -location [list $x $y] \
            -buffer_name pin_buffer -net_name pin_net]
    } else {
        set buffer [insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $pin_buffer -location [list $x $y] \
            -buffer_name pin_buffer -net_name pin_net]
    }
    # a placement box over the pin's front keeps other cells out, so the buffer joins it
    set buffer [$block findInst [get_full_name $buffer]]
    foreach region [$block getRegions] {
        foreach region_box [$region getBoundaries] {
            if {[$region_box xMin] <= $x * $dbu && $x * $dbu <= [$region_box xMax] &&
                [$region_box yMin] <= $y * $dbu && $y * $dbu <= [$region_box yMax]} {
                $region addInst $buffer
            }
        }
    }
    lappend mended $name
}
puts "clock: [llength $mended] macro pins buffered for slew or load: $mended"
detailed_placement
check_placement -verbose -report_file_name $build/clock_placement.rpt

source [file join [file dirname [info script]] report.tcl]
stage_report clock

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
