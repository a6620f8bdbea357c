lassign $argv out_dir taps file_list sdc threads top
file mkdir $out_dir
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $threads

# slow corner, macros last; the flow platform's cell views, as sign-off reads them, and the kit's SRAM
# Liberty, whose read data load limit is in the library's unit
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# scan flops are swapped in after the floorplan, and delay cells are left to hold repair
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# units stay modules while they are built, so that every cell is named by its unit in the flat
# netlist and the floorplan can place units by name
set_keep_hierarchy -across tmcc_decoder pilot_extractor pilot_history tap_solver echo_filter register_file ahb_slave carrier_bus_pipe

# registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# rtl/files.f: one source a line, +incdir+ and comments allowed
set sources {}
set includes {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        lappend includes $dir
        continue
    }
    if {[file exists $line]} {
        lappend sources $line
    } else {
        lappend sources [file join $list_dir [file tail $line]]
    }
}
close $handle

set read_args [list -top $top -parameter TAPS=$taps]
foreach dir $includes { lappend read_args -include $dir }
read_rtl {*}$read_args {*}$sources
# inside kept units the constraints name cells through a slash, in the flat netlist through a dot
set unit_separator /
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
