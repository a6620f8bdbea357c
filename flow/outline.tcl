# the core is sized from the synthesized cells, counted at their scan size, plus the macros
set utilization 0.46
set aspect 1.6
# outline fixed at RTL freeze: the area measured then, at 46% and 1.6:1, gave this core
set fixed_core {1886.88 1179.36}
# die margins on the site and row grid
set core_margin_x 12.0
set core_margin_y 11.34
set macro_halo 15.0
set bank_gap 30.0
# twiddle table centre as a share of the bank span and of the core height
set table_x_share 0.5
set table_y_share 0.62
# delay line top as a share of the core height, flush with the east edge
set delay_top_share 0.66
# carrier bus band centre and height; each stage box is as wide as its scan flops need at this density
set bus_band_share 0.34
set bus_band_height 150.0
set bus_stage_density 0.5
# echo filter box: from this share of the core width to the east edge, above the bus band
set echo_filter_x_share 0.40
# carrier intake box (TMCC decoder and pilot extractor) at the west edge above the band, sized for this density
set intake_density 0.45
# depth of the box in front of each SRAM's pins, beyond its halo, that holds the read capture registers
set capture_depth 15.0
# macros that a placement box may cover: the echo filter box takes in the delay line and the east part
# of the twiddle table
set box_macros {echo_filter {*u_delay_line* *u_twiddle_table*}}
