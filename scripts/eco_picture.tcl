# the ECO layout, and the boxes of the cells that the start layout lacks, fill aside, or of the cells named
# in PICTURE_CELLS (one a line, the first column of a tab-separated file, # for comments)
source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }

set handle [open $::env(PICTURE_START_DEF)]
set text [read $handle]
close $handle
set components [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
set released {}
foreach {match name} [regexp -all -inline -line {^\s*- (\S+) } $components] { dict set released $name 1 }
if {[dict size $released] == 0} { error "eco picture: no components in $::env(PICTURE_START_DEF)" }

read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# the added cells' boxes in microns, for the marks drawn over the picture
set marks [open $::env(PICTURE_MARKS) w]
set die [$block getDieArea]
puts $marks [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set named {}
if {[info exists ::env(PICTURE_CELLS)]} {
    set handle [open $::env(PICTURE_CELLS)]
    foreach line [split [read -nonewline $handle] \n] {
        set name [lindex [split $line \t] 0]
        if {$name eq "" || [string match #* $name] || $name in {spare instance}} continue
        if {[$block findInst $name] eq "NULL"} { error "eco picture: no cell $name in $::env(PICTURE_DEF)" }
        dict set named $name 1
    }
    close $handle
    if {![dict size $named]} { error "eco picture: no cell named in $::env(PICTURE_CELLS)" }
}
set added 0
foreach inst [$block getInsts] {
    if {[dict size $named]} {
        if {![dict exists $named [$inst getName]]} continue
    } elseif {[dict exists $released [$inst getName]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    puts $marks [format "cell %.3f %.3f %.3f %.3f %s" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getName]]
    incr added
}
close $marks
puts "eco picture: $added cells marked"
if {$added == 0} { error "eco picture: no cell to mark" }

# cells and macros without wires, over exactly the die
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
    $::env(PICTURE_PNG)
