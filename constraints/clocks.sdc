proc matched {objects what} {
    if {![llength $objects]} { error "no object matches $what" }
    return $objects
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# kit limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
