# the core is sized from the synthesized cells, counted at their scan size, the spare groups and the macros
set utilization 0.46
set aspect 1.6
set fixed_core {2007.84 1254.96}
set spare_settings flow/t48_spare_settings.tcl
set spare_groups_planned 50
# die margins on the site and row grid
set core_margin_x 12.0
set core_margin_y 11.34
set macro_halo 15.0
set bank_gap 30.0
# the twiddle table lies below the carrier bus band with the solver, since the wider echo filter box
# fills the band's north side up to the carrier intake. It stands at the west end of the bank span,
# because at the middle the solver wrapped round it and crowded the band over its corner.
set table_x_share 0.2
set table_y_share 0.21
# delay line top as a share of the core height, flush with the east edge
set delay_top_share 0.66
# carrier bus band centre and height; each stage box is as wide as its scan flops need at this density
set bus_band_share 0.34
set bus_band_height 150.0
set bus_stage_density 0.5
# echo filter box: from the east edge, as wide as the filter needs at this density. It is a little over
# the 0.386 of the release 1.0 box, which leaves a corridor of about 90 um beside the carrier intake box
# for the pilot history's logic and the repeaters of the north banks' nets.
set echo_filter_density 0.40
# carrier intake box (TMCC decoder and pilot extractor) at the west edge above the band, sized for this density
set intake_density 0.45
# depth of the box in front of each SRAM's pins, beyond its halo, that holds the read capture registers
set capture_depth 15.0
# rows kept out of the boxes below the north capture boxes, for the repeaters of the north banks' nets
set north_channel 15.0
# macros that a placement box may cover
set box_macros {echo_filter {*u_delay_line*}}

# scan: the pass-through bus stages stand at opposite edges, and each pair chained together sent the
# chain back across the band once, which added 97 wires of 1.9 mm beside the bus
set scan_pair_reach 1000.0

# placement: at 0.50 the taps of lanes 0 and 1 packed tightly enough to overflow Metal2 and Metal4
# among their nets, and the repair aims at the slack that the clock tree and routing take later
set place_density 0.48
set place_setup_margin 0.9
# every tap register is read by three 16:1 selects, so the tap registers get room for that wiring
set place_padding {u_echo_filter.g_lane*tap_value* 3}
set tie_capture_boxes 1

# clock tree: only the cells that the layout adds join the placement boxes, since the solver's own cells
# that fed the echo filter piled up along the bottom edge of its box and lengthened the solver's paths
set box_join_added_only 1
