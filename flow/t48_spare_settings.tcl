source [file join [file dirname [info script]] spare_settings.tcl]

# the kinds that the release 1.3 register change used, and ran short of near the register file, doubled
# or tripled, and a third group in each control unit
set spare_kinds {
    inv_2 3 nand2_2 3 nor2_2 3 and2_2 1 or2_2 2 xor2_1 1 xnor2_1 1 mux2_2 2 a21oi_2 2 o21ai_1 1 nand3_1 1
    buf_2 2 buf_4 2 buf_8 1 dlygate4sd3_1 2 sdfrbpq_1 2 slgcp_1 1 tiehi 1
}
set spare_tie_count 8
set spare_unit_groups 3
set spare_extra_groups 24
set spare_node_cells 100
