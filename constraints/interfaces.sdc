# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLES
# The front end's window counts from rx_clk at the pin. In test modes the
# samples are ordinary inputs, timed from the mean clock arrival.
set sample_ports [get_ports {rx_sample[*] rx_sof}]
if {$mode eq "func"} {
    set sample_clock [list -clock $rx_clock]
    set sample_min 1.0
} else {
    set sample_clock [at_mean_arrival $rx_clock]
    set sample_min 0.0
}
set_input_delay {*}$sample_clock -max 9.0 $sample_ports
set_input_delay {*}$sample_clock -min $sample_min $sample_ports

# DECODED STREAM AND REQUESTS
set stream_clock [at_mean_arrival $dec_clock]
set stream_inputs [get_ports {out_ready req_ready}]
set stream_outputs [get_ports {out_data[*] out_valid out_last req_tag[*] req_valid}]
set_input_delay {*}$stream_clock -max 3.9 $stream_inputs
set_input_delay {*}$stream_clock -min 0.0 $stream_inputs
set_output_delay {*}$stream_clock -max 3.9 $stream_outputs
set_output_delay {*}$stream_clock -min 0.0 $stream_outputs

# AHB-LITE
set ahb_clock_arrival [at_mean_arrival $ahb_clock]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$ahb_clock_arrival -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_clock_arrival -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock_arrival -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_clock_arrival -min 0.0 $ahb_outputs

# PASS-THROUGH BUS
set_input_delay {*}$ahb_clock_arrival -max 11.0 [get_ports {pt_in[*]}]
set_input_delay {*}$ahb_clock_arrival -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$ahb_clock_arrival -max 11.0 [get_ports {pt_out[*]}]
set_output_delay {*}$ahb_clock_arrival -min 0.0 [get_ports {pt_out[*]}]

# SCAN
if {$mode eq "shift"} {
    set scan_clock [at_mean_arrival scan_clk]
    set_input_delay {*}$scan_clock -max 10.0 [get_ports {scan_in[*]}]
    set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$scan_clock -max 10.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
}
