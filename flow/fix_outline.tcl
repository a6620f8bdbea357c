# Release 1.3.1: release 1.0's outline, boxes and macros, with the derivative's spare groups built in at placement
source [file join [file dirname [info script]] outline.tcl]
set spare_settings flow/t48_spare_settings.tcl
set spare_groups_planned 43
# the last repairs rejoin an SRAM output to its capture register where placement repair strung a chain of
# buffers out of the capture box (in the first layout bank 1's A_DOUT[35] drove 452 um of wire, over the
# pin's 64 fF)
set eco_macro_chain_reach 200.0
# rows kept out of the boxes below the north capture boxes for the repeaters of the north banks' nets, as on
# the derivative's outline: without them the global route ended with 35 tracks of overflow, west of the delay
# line and in the channel at the east end of bank 1, and with them 1
set north_channel 15.0
# every pin where releases 1.0 to 1.3 have it
set pin_positions flow/pins_1.0.tcl
