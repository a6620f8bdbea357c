rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/tmcc_decoder.sv
rtl/pilot_extractor.sv
rtl/pilot_history.sv
rtl/twiddle_generator.sv
rtl/tap_solver.sv
rtl/filter_lane.sv
rtl/echo_filter.sv
rtl/register_file.sv
rtl/ahb_slave.sv
rtl/carrier_bus_pipe.sv
rtl/loop_canceller.sv
