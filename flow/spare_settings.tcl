# spare groups: kit cell and count, sized from the release 1.1 change
set spare_kinds {
    inv_2 2 nand2_2 2 nor2_2 2 and2_2 1 or2_2 1 xor2_1 1 xnor2_1 1 mux2_2 1 a21oi_2 1 o21ai_1 1 nand3_1 1
    buf_2 2 buf_4 2 buf_8 1 dlygate4sd3_1 2 sdfrbpq_1 2 slgcp_1 1 tiehi 1
}
set spare_tie tielo
set spare_tie_count 7
set spare_tie_fanout 8

# lattice of group centres: nodes twice the radius apart along a row, rows a radius apart and staggered
# by a radius, so that each node serves a diamond of that Manhattan radius
set spare_grid_radius 190.0
# a group's centre within this of every placed standard cell leaves room for the spread inside a group
# under the planned reach of 250 um
set spare_reach 250.0
set spare_centre_reach 195.0
set spare_extra_groups 12

# a group fills free sites of one or two adjacent rows inside a window of these widths, tried in turn,
# no further than the shift from its node
set spare_windows {70.0 90.0 110.0 130.0 160.0 200.0}
set spare_shift 120.0
set spare_window_step 6.0

# gaps narrower than this between two macros' halos count as channels and take no group
set spare_channel 60.0

set spare_units {u_register_file u_ahb_slave u_tmcc_decoder}
set spare_unit_groups 2
set spare_node_cells 200
