source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }
proc scan_area {master} {
    if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} [$master getName] -> q drive]} {
        set master [[ord::get_db] findMaster sg13g2_sdfrbp${q}_$drive]
    }
    master_area $master
}

# measured area, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set banks {}
set tables {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        if {$name eq $bank_master} { lappend banks $inst }
        if {$name eq $table_master} { lappend tables $inst }
        continue
    }
    set cell_area [expr {$cell_area + [scan_area $master]}]
}
if {[llength $banks] != 4 || [llength $tables] != 2} {
    error "expected four $bank_master and two $table_master, found [llength $banks] and [llength $tables]"
}

# spare groups placed with the logic count in the area from the start
if {[info exists spare_groups_planned]} {
    source $spare_settings
    set group_area 0.0
    foreach {kind count} [concat $spare_kinds [list $spare_tie $spare_tie_count]] {
        set group_area [expr {$group_area + $count * [scan_area [[ord::get_db] findMaster sg13g2_$kind]]}]
    }
    set spare_area [expr {$spare_groups_planned * $group_area}]
    puts [format "floorplan: %d spare groups of %.1f um2" $spare_groups_planned $group_area]
    set cell_area [expr {$cell_area + $spare_area}]
}

# outline
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set sized_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set sized_width [expr {$site_width * round($sized_height * $aspect / $site_width)}]
puts [format "floorplan: %.0f%% of the area gives a core of %.2f x %.2f um" [expr {100 * $utilization}] $sized_width $sized_height]

# the outline is fixed from the RTL freeze on, so later netlists only change the utilization
lassign $fixed_core core_width core_height
puts [format "floorplan: starting utilization %.3f in the fixed core" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin_x}]
set die_uy [expr {$core_uy + $core_margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] -core_area [list $core_lx $core_ly $core_ux $core_uy]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

proc snap_x {x} { expr {$::core_lx + $::site_width * floor(($x - $::core_lx) / $::site_width)} }
proc snap_y {y} { expr {$::core_ly + $::row_height * floor(($y - $::core_ly) / $::row_height)} }
proc place_block {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# history banks: two rows on the north and south edges, signal pins (bottom edge in R0) towards the core
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set north_y [expr {$core_uy - $bank_height}]
foreach inst $banks slot {0 1 0 1} row {north north south south} {
    set x [expr {$core_lx + $slot * ($bank_width + $bank_gap)}]
    if {$row eq "north"} {
        place_block $inst $x $north_y R0
    } else {
        place_block $inst $x $core_ly MX
    }
}
set row_end [expr {$core_lx + 2 * $bank_width + $bank_gap}]

# twiddle table beside the solver, delay line at the east edge beside the window
set table_width [microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [microns [[[lindex $tables 0] getMaster] getHeight]]
foreach inst $tables {
    if {[string match *u_delay_line* [$inst getName]]} {
        set delay_line $inst
    } elseif {[string match *u_twiddle_table* [$inst getName]]} {
        set twiddle_table $inst
    }
}
set x [expr {$core_lx + $table_x_share * ($row_end - $core_lx) - 0.5 * $table_width}]
set y [expr {$core_ly + $table_y_share * $core_height - 0.5 * $table_height}]
place_block $twiddle_table $x $y R0
set delay_y [expr {$core_ly + $delay_top_share * $core_height - $table_height}]
place_block $delay_line [expr {$core_ux - $table_width}] $delay_y R0

# keep-out around every macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $banks $tables] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by edge, as the data flows
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    if {![llength $names]} { error "no port matches $patterns" }
    return $names
}
set band_y [expr {$core_ly + $bus_band_share * $core_height}]
set band_low [expr {$band_y - 0.5 * $bus_band_height}]
set band_high [expr {$band_y + 0.5 * $bus_band_height}]
set inner_high [expr {$north_y - $macro_halo}]
set inner_middle [expr {0.5 * ($band_high + $inner_high)}]
set east_start [expr {$row_end + $macro_halo}]

# A layout that replaces a released one keeps its pins where the outline file's pin list puts them, every one.
if {[info exists pin_positions]} {
    source $pin_positions
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] != 1} { error "floorplan: [$bterm getName] is not in $pin_positions" }
    }
    puts "floorplan: every pin placed from $pin_positions"
} else {
    set_io_pin_constraint -pin_names [ports {bus_in_valid bus_in_data*}] -region left:$band_low-$band_high
    set_io_pin_constraint -pin_names [ports {carrier_*}] -region left:[expr {$band_high + 20}]-$inner_middle
    set_io_pin_constraint -pin_names [ports {cancel_*}] -region left:$inner_middle-$inner_high
    set_io_pin_constraint -pin_names [ports {bus_out_valid bus_out_data*}] -region right:$band_low-$band_high
    set_io_pin_constraint -pin_names [ports {ref_*}] -region right:[expr {$band_high + 20}]-[expr {$delay_y - $macro_halo}]
    set_io_pin_constraint -pin_names [ports {rx_*}] -region top:$east_start-$core_ux
    set_io_pin_constraint -pin_names [ports {ahb_* core_clk hclk core_rst_n hreset_n scan_* test_mode}] -region bottom:$east_start-$core_ux
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5
}

proc region_for {name cells box} {
    if {![llength $cells]} { error "region $name: no cells" }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap v $box { expr {round($v * $::dbu)} }]
    foreach inst $cells { $region addInst $inst }
    puts "region $name: [llength $cells] cells in [lmap v $box { format %.1f $v }]"
}
proc cells_of {pattern} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} { lappend cells $inst }
    }
    return $cells
}
proc total_area {cells} {
    set area 0.0
    foreach inst $cells { set area [expr {$area + [scan_area [$inst getMaster]]}] }
    return $area
}

# every SRAM's read data are captured in front of its pins: R0 has them on the south edge, MX on the north
set captured {}
set index 0
foreach inst [concat $banks $tables] {
    set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
    set capture [cells_of "^[string map {. \\. [ \\[ ] \\]} $wrapper]\\.read_data"]
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    if {[$inst getOrient] eq "R0"} {
        set edge [expr {[microns [$box yMin]] - $macro_halo}]
        region_for capture_$index $capture [list $x0 [expr {$edge - $capture_depth}] $x1 $edge]
    } else {
        set edge [expr {[microns [$box yMax]] + $macro_halo}]
        region_for capture_$index $capture [list $x0 $edge $x1 [expr {$edge + $capture_depth}]]
    }
    foreach cell $capture { dict set captured $cell 1 }
    incr index
}
proc uncaptured {cells} {
    lmap inst $cells { if {[dict exists $::captured $inst]} continue; set inst }
}

# TMCC decoder and pilot extractor by the carrier pins, above the band
set intake [uncaptured [cells_of {^u_(tmcc_decoder|pilot_extractor)\.}]]
set intake_low [expr {$band_high + $macro_halo}]
set intake_width [expr {$site_width * ceil([total_area $intake] / ($intake_density * ($inner_high - $intake_low)) / $site_width)}]

# rows left free between the boxes and the north capture boxes take the repeaters of the north banks'
# nets, which no box admits and which would otherwise crowd the ends of the bank row
set box_high $inner_high
if {[info exists north_channel]} {
    set box_high [snap_y [expr {$inner_high - $capture_depth - $north_channel}]]
}
region_for carrier_intake $intake [list $core_lx $intake_low [expr {$core_lx + $intake_width}] $box_high]

# echo filter north of the band, so that its lanes and reduction never lie under the bus
set echo_filter [uncaptured [cells_of {^u_echo_filter\.}]]
if {[info exists echo_filter_density]} {
    set echo_filter_x [expr {$core_ux - $site_width * ceil([total_area $echo_filter] / ($echo_filter_density * ($inner_high - $intake_low)) / $site_width)}]
} else {
    set echo_filter_x [expr {$core_lx + $echo_filter_x_share * $core_width}]
}
region_for echo_filter $echo_filter [list $echo_filter_x $intake_low $core_ux $box_high]

# carrier bus: the stage fed by the ports at the west edge, the stage driving ports at the east edge
set west_stage {}
set east_stage {}
foreach inst [cells_of {^u_carrier_bus_pipe\.}] {
    if {![[$inst getMaster] isSequential]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [$net getBTermCount] > 0} { lappend east_stage $inst } else { lappend west_stage $inst }
}
set stage_width [expr {$site_width * ceil([total_area $west_stage] / ($bus_stage_density * $bus_band_height) / $site_width)}]
region_for carrier_bus_west $west_stage [list $core_lx $band_low [expr {$core_lx + $stage_width}] $band_high]
region_for carrier_bus_east $east_stage [list [expr {$core_ux - $stage_width}] $band_low $core_ux $band_high]

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
