source [file join [file dirname [info script]] setup.tcl]

# supply nets; the SRAM array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, Metal5 and TopMetal1 straps over the whole block, pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset -spacing $core_strap_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply stripes, so that both bands of every
# macro are crossed in either orientation (VDD at 4 + 22k um, VSS 11 um above)
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo $macro_grid_halo -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build/grid_failed_vias.rpt

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/grid_$net.rpt
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
