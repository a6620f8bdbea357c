source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] reset_trunk.tcl]
source [file join [file dirname [info script]] extract.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# parasitics: sign-off's, where a run left them for both corners, else the flow's own extraction
if {[info exists ::env(FLOW_SPEF_SLOW)] && [info exists ::env(FLOW_SPEF_FAST)]} {
    read_spef -corner slow $::env(FLOW_SPEF_SLOW)
    read_spef -corner fast $::env(FLOW_SPEF_FAST)
    puts "eco: parasitics from $::env(FLOW_SPEF_SLOW) and $::env(FLOW_SPEF_FAST)"
} else {
    extract_corners $build/eco_start
}
stage_report eco_start

# every cell is locked, so that only the cells that the repair adds or resizes can move
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental

# Where the outline sets eco_macro_chain_reach (um), a chain of single-load buffers between an SRAM output and
# the one register that it feeds is removed when that register lies within the reach of the pin: repair at
# placement can leave such a chain legalized outside the capture box, with a long wire on the SRAM's pin.
set rejoined {}
if {[info exists eco_macro_chain_reach]} {
    set chained {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set chain {}
            set sink NULL
            while {1} {
                set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
                if {[llength $loads] != 1} { set sink NULL; break }
                set sink [lindex $loads 0]
                set cell [$sink getInst]
                if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} break
                lappend chain [$cell getName]
                set net [[$cell findITerm X] getNet]
                if {$net eq "NULL"} { set sink NULL; break }
            }
            if {$sink eq "NULL" || [llength $chain] == 0} continue
            set pin_box [$iterm getBBox]
            set sink_box [$sink getBBox]
            set reach [expr {(abs([$pin_box xCenter] - [$sink_box xCenter]) + abs([$pin_box yCenter] - [$sink_box yCenter])) / 1000.0}]
            if {$reach <= $eco_macro_chain_reach} {
                lappend chained {*}$chain
                lappend rejoined [list $inst [$iterm getMTerm]]
                puts [format "eco: %s/%s, %d buffers to %s at %.1f um" [$inst getName] [[$iterm getMTerm] getName] \
                    [llength $chain] [[$sink getInst] getName] $reach]
            }
        }
    }
    if {[llength $chained] > 0} { remove_buffers {*}$chained }
    puts "eco: [llength $chained] buffers removed from [llength $rejoined] SRAM output chains"
}

# slew and load with scan enable and test mode free, whose constant nets show no slew in the functional
# mode, then setup, then hold with the SRAM margin
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $max_wire_length -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
read_sdc $::env(FLOW_SDC)
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# new and resized cells, and the nets on their pins
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
filler_placement $fill_cells
global_connect
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach pin $rejoined {
    set net [[lindex $pin 0] findITerm [[lindex $pin 1] getName]]
    set net [$net getNet]
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
assign_reset_trunk $block
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# incremental detailed routing, which also cures antennas
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_placement -verbose -report_file_name $build/eco_placement.rpt
check_antennas -report_file $build/eco_antennas.rpt

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

extract_corners $::env(FLOW_OUTPUT)
stage_report eco
