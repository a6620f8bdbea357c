# kit: the flow platform's views, which sign-off reads too, and the kit's Liberty for the SRAMs, since
# the platform's copies give the read data's load limit in farads where the unit is pF
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set table_master RM_IHPSG13_1P_256x32_c2_bm_bist
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/$bank_master.lef $kit/sg13g2_sram/lef/$table_master.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${bank_master}_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${table_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${bank_master}_fast_1p32V_m55C.lib $kit/sg13g2_sram/lib/${table_master}_fast_1p32V_m55C.lib]
set site CoreSite
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_decap_* sg13g2_fill_*}

# top module, from the make variable TOP
set design_top [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "loop_canceller"}]

# floorplan
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# grid
set rail_width 0.44
# Metal5 straps run along the rails, so each sits midway between two rails (13.23 um is 3.5 rows)
# and is narrow enough to leave the rails' stacked vias to TopMetal1 clear
set core_strap_width 1.8
set core_strap_pitch 75.6
set core_strap_offset 13.23
set core_strap_spacing 36.0
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 37.8
set macro_strap_width 2.0
set macro_strap_pitch 22.0
set macro_strap_offset 4.0
set macro_grid_halo 5.0

# scan
set core_chain_count 8
set scan_enable_port scan_en
set scan_strip_height 30.0

# placement
set place_density 0.60
set signal_layers Metal2-Metal5
set layer_adjustment {Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set max_wire_length 800

# clock trees
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_fanout 8
set clock_max_skew 0.15
# the SRAM clock pins are clocked this far ahead of the register mean (slow corner), from a tap found
# within the window below that
set sram_clock_pin A_CLK
set sram_clock_buffer sg13g2_buf_8
set sram_lead 0.7
set sram_tap_window 0.3
set hold_margin 0.1
# reset tree: buffer per level from the trunk down, the largest group that one buffer drives, and the
# repeater spacing from the select to the trunk; strong drivers hold the trunk against coupled glitches
set reset_buffer_sizes {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8}
set reset_leaf_fanout 8
set reset_repeater_spacing 400.0
# new cells join a placement box only while its cells fill less than this share of it
set box_fill_limit 0.75
set pin_buffer sg13g2_buf_4

# routing
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction: the platform's rules, as sign-off extracts; the hand-off views scale their capacitance
# by 1.12 and 0.88 for the slow and fast corners, as sign-off does
set extraction_rules $platform/rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}

# per-cut via resistance of the technology LEF, in kohm
set via_resistance {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.0040 TopVia2 0.0022}

# gds
set layer_map $platform/sg13g2.map
set gds_files [list $platform/gds/sg13g2_stdcell.gds $platform/gds/$bank_master.gds $kit/sg13g2_sram/gds/$table_master.gds]
set pin_datatype 2
set drawing_datatype 0

# eco: new cells' wires are estimated from global routes until they are routed, so the repairs keep
# a margin on slew, load and setup
set eco_electrical_margin 10
set eco_setup_margin 0.15

# the outline and placement boxes of the block being built, from the file that the make variable
# FLOW_OUTLINE names: release 1.0's unless a derivative names its own, which may set any value above
source [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : [file join [file dirname [info script]] outline.tcl]}]
