source [file join [file dirname [info script]] settings.tcl]
foreach lef $lef_files { read_lef $lef }
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
