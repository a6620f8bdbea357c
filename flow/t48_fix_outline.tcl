# Release 2.0.1: the derivative's outline, boxes, macros and spare groups, with every pin where release 2.0 has it
source [file join [file dirname [info script]] t48_outline.tcl]
set pin_positions flow/pins_2.0.tcl
