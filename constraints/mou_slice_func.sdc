if {![info exists core_period]} {
    set core_period 952
}

# core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register file has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers
# Timing views are written without them, because the model would count the clock port's driver
# into every arc and the top would see it twice.
if {![info exists without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# loads
set edge_outputs [get_ports {lane_req_ready lane_rsp_valid lane_rsp_tag lane_rsp_data lane_rsp_error link_req_valid link_req_payload}]
set far_outputs [get_ports {status_drained status_idle status_fatal status_error}]
set_load 4 $edge_outputs
set_load 8 $far_outputs

# The watermarks run up the channel to the first merge stage, which sits in the lane band over
# the next slice, and each bit loads several compares there. Driven for 8 fF, the top had to
# string six to eight small buffers along each bit.
set_load 20 [get_ports token_out_watermark]
set_load 4 [get_ports scan_out]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# lanes and links, to and from the top's edge registers
set edge_inputs [get_ports {lane_req_valid lane_req_store lane_req_addr lane_req_data lane_req_strobe lane_req_class lane_req_tag lane_rsp_ready link_req_credit link_rsp_valid link_rsp_payload}]
set_input_delay {*}$outside -max 250 $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs
set_output_delay {*}$outside -max 250 $edge_outputs
set_output_delay {*}$outside -min 0 $edge_outputs

# watermarks, through the top's merge register
set_input_delay {*}$outside -max 500 [get_ports token_in_watermark]
set_input_delay {*}$outside -min 0 [get_ports token_in_watermark]
set_output_delay {*}$outside -max 550 [get_ports token_out_watermark]
set_output_delay {*}$outside -min 0 [get_ports token_out_watermark]

# stamp time
set_input_delay {*}$outside -max 400 [get_ports time_stamp]
set_input_delay {*}$outside -min 0 [get_ports time_stamp]

# configuration and status
set config_inputs [get_ports {cfg_slice_index cfg_class_order cfg_class_span}]
set status_outputs [get_ports {status_drained status_idle status_fatal status_error}]
set_input_delay {*}$outside -max 500 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 550 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# reset
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan and test
set test_inputs [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
