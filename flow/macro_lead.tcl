# the SRAMs' planned clock lead as ideal latency on their clock pins, so that neither their reads nor the
# writes into them are timed at an ideal clock before the tree gives them that lead
if {[info exists ::env(PLACE_MACRO_LEAD)]} {
    set lead_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend lead_pins [get_pins [$inst getName]/$sram_clock_pin] }
    }
    set_clock_latency [expr {-$::env(PLACE_MACRO_LEAD)}] $lead_pins
    puts "[file rootname [file tail [info script]]]: [llength $lead_pins] SRAM clock pins $::env(PLACE_MACRO_LEAD) ns ahead of the ideal clock"
}
