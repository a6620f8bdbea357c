# the placed layout with the twiddle table moved into the middle of the echo filter box
source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(CHECK_INPUT_DEF)
set block [ord::get_db_block]
set box [lindex [[$block findRegion echo_filter] getBoundaries] 0]
foreach inst [$block getInsts] {
    if {![string match *u_twiddle_table.u_macro [$inst getName]]} continue
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus FIRM
}
write_def $::env(CHECK_OUTPUT_DEF)
