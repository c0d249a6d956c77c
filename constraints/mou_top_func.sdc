if {![info exists core_period]} {
    set core_period 952
    set fab_period 2857
}

# core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# fabric clock
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 85 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# loads
set lane_outputs [get_ports {lane_req_ready lane_rsp_valid lane_rsp_tag lane_rsp_data lane_rsp_error}]
set link_outputs [get_ports {link_req_valid link_req_payload}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_load 4 $lane_outputs
set_load 12 $link_outputs
set_load 6 $ahb_outputs
set_load 4 [get_ports scan_out]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]

# array lanes
set lane_inputs [get_ports {lane_req_valid lane_req_store lane_req_addr lane_req_data lane_req_strobe lane_req_class lane_req_tag lane_rsp_ready}]
set_input_delay {*}$core_outside -max 380 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 380 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# cache links
set link_inputs [get_ports {link_req_credit link_rsp_valid link_rsp_payload}]
set_input_delay {*}$core_outside -max 475 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 475 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set_input_delay {*}$fab_outside -max 1300 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1300 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# scan
# Chain 7 holds the clk_fab flops, so its two ports are timed on clk_fab and every other chain's
# on clk_core. Each chain then has setup and hold checks at both ends.
set fab_chain 7
set core_chains {}
for {set chain 0} {$chain < 56} {incr chain} {
    if {$chain != $fab_chain} {
        lappend core_chains $chain
    }
}
set core_scan_inputs [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set fab_scan_input [get_ports [format {scan_in[%d]} $fab_chain]]
set fab_scan_output [get_ports [format {scan_out[%d]} $fab_chain]]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max 100 $fab_scan_input
set_input_delay {*}$fab_outside -min 0 $fab_scan_input
set_output_delay {*}$fab_outside -max 100 $fab_scan_output
set_output_delay {*}$fab_outside -min 0 $fab_scan_output

# test mode
# test_mode reaches ahb_hreadyout through the bypass of the fabric reset synchronizer, so it is
# timed on clk_fab.
set_input_delay {*}$fab_outside -max 100 [get_ports test_mode]
set_input_delay {*}$fab_outside -min 0 [get_ports test_mode]

# resets
# The resets are asserted asynchronously. Each must reach every register it clears, and the AHB
# outputs that rst_fab_n forces, within one period of the register's clock. rst_fab_n also clears
# the clk_core registers of the error path, through a synchronizer on clk_core.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $fab_period -from [get_ports rst_fab_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_fab_n] -to [get_clocks clk_core]
# no hold check, because an asynchronous reset has no launching edge
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# configuration and status crossings
# clk_core and clk_fab are asynchronous. Every path between them passes a two-flop synchronizer,
# or is data held stable while a synchronized request or acknowledge waits. One core period bounds
# the data against the synchronized control that qualifies it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fab]
# no hold check between asynchronous clocks, which have no fixed edge relation
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
