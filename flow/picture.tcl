source [file join [file dirname [info script]] settings.tcl]
foreach lef $lef_files { read_lef $lef }
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply grid
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
