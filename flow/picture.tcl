source [file join [file dirname [info script]] settings.tcl]
foreach lef $lef_files { read_lef $lef }
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply grid; PICTURE_DIE crops to the die, so that marks can be
# drawn over the picture by their coordinates
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set area {}
if {[info exists ::env(PICTURE_DIE)]} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set area [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]]
}
save_image -width $width {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
