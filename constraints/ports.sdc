set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# carrier stream from the demodulator
set carrier_inputs [get_ports {carrier_valid carrier_i[*] carrier_q[*] carrier_index[*] carrier_symbol_start carrier_symbol_index[*]}]
set_input_delay {*}$core_outside -max 3.0 $carrier_inputs
set_input_delay {*}$core_outside -min 0.0 $carrier_inputs

# equalized-carrier bus
set bus_inputs [get_ports {bus_in_valid bus_in_data[*]}]
set_input_delay {*}$core_outside -max 3.4 $bus_inputs
set_input_delay {*}$core_outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {bus_out_valid bus_out_data[*]}]
set_output_delay {*}$core_outside -max 3.4 $bus_outputs
set_output_delay {*}$core_outside -min 0.0 $bus_outputs

# received and reference samples
set received_inputs [get_ports {rx_valid rx_i[*] rx_q[*]}]
set_input_delay {*}$core_outside -max 3.0 $received_inputs
set_input_delay {*}$core_outside -min 0.0 $received_inputs
set reference_inputs [get_ports {ref_valid ref_i[*] ref_q[*]}]
set_input_delay {*}$core_outside -max 3.8 $reference_inputs
set_input_delay {*}$core_outside -min 0.0 $reference_inputs

# cancelled samples
set cancel_outputs [get_ports {cancel_valid cancel_i[*] cancel_q[*]}]
set_output_delay {*}$core_outside -max 3.0 $cancel_outputs
set_output_delay {*}$core_outside -min 0.0 $cancel_outputs

# AHB-Lite and its reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hreset_n}]
set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# scan chains: eight on core_clk, one on hclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $scan_port_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_port_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$hclk_outside -max $scan_port_delay [get_ports {scan_in[8]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$hclk_outside -max $scan_port_delay [get_ports {scan_out[8]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[8]}]
