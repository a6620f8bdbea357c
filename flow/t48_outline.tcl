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
# fills the band's north side up to the carrier intake
set table_x_share 0.5
set table_y_share 0.21
# delay line top as a share of the core height, flush with the east edge
set delay_top_share 0.66
# carrier bus band centre and height; each stage box is as wide as its scan flops need at this density
set bus_band_share 0.34
set bus_band_height 150.0
set bus_stage_density 0.5
# echo filter box: from the east edge, as wide as the filter needs at the density of the release 1.0 box
set echo_filter_density 0.386
# carrier intake box (TMCC decoder and pilot extractor) at the west edge above the band, sized for this density
set intake_density 0.45
# depth of the box in front of each SRAM's pins, beyond its halo, that holds the read capture registers
set capture_depth 15.0
# macros that a placement box may cover
set box_macros {echo_filter {*u_delay_line*}}
