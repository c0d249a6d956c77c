# libraries
set flow(macros) {
  {mou_slice $build_dir/../mou_slice/mou_slice.lef
    {SS $build_dir/../mou_slice/mou_slice_SS.lib FF $build_dir/../mou_slice/mou_slice_FF.lib TT $build_dir/../mou_slice/mou_slice_TT.lib}}
}
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7

# floorplan
set floorplan(plan) floorplan_top.tcl
set floorplan(slice_master) mou_slice
set floorplan(slices) 6
set floorplan(outline) polygon
set floorplan(utilization) 0.62
# Band room covers the repair buffers of the long nets between the bands and the slices, which
# came to about 40% of the top's synthesized cell area at the first placement.
set floorplan(band_margin) 0.50
set floorplan(notch_share) 0.25
set floorplan(channel) 10.8
set floorplan(slice_halo) 1.08

# cells of each band, by instance name; the lanes of the west arm are picked out by number
set floorplan(band,link) {^g_link\[}
set floorplan(band,lane) {^(g_lane\[|g_config\[|u_token_merge\.|u_time\.)}
set floorplan(band,west) {^(u_ahb_regs\.|u_config_sync\.|u_reset_sync_)}
set floorplan(west_lanes) 4
set floorplan(merge) {^u_token_merge\.}

set floorplan(crossing) {^(u_ahb_regs\.|u_config_sync\.|u_reset_sync_)}

# The first merge stage of each half is fenced over the east edge of the middle slice of its
# three, where the watermark pins come out. Left free, its registers were drawn toward their
# loads in the other half, up to 240 um from the compare that feeds them. The fence takes the
# lower half of the lane band, so that the lane edge registers above it stay by their pins.
set floorplan(merge_halves) {
  {half_west {^u_token_merge\.u_half_west\.} 1}
  {half_east {^u_token_merge\.u_half_east\.} 4}
}
set floorplan(merge_band_share) 0.5

# Each slice's port reset synchronizer and its bypass gate are fenced in the lane band over the
# middle of the slice, just above the merge fences. Left free, they were drawn toward the reset
# and test pins on the west edge, up to 300 um from the outputs that they close.
set floorplan(port_reset) {^g_port_reset\[(\d+)\]\.}
set floorplan(port_reset_width) 4.32

# The crossing is fenced so that its core side stays beside its fabric side. The edge registers
# find their bands by their pins, and the second merge stage follows the slices' pins.
set floorplan(fences) {crossing half_west half_east}

set floorplan(lanes) 24
set floorplan(lane_fields) {
  lane_req_valid 1 lane_req_ready 1 lane_req_store 1 lane_req_class 4 lane_req_tag 8
  lane_req_strobe 8 lane_req_addr 40 lane_req_data 64
  lane_rsp_valid 1 lane_rsp_ready 1 lane_rsp_error 1 lane_rsp_tag 8 lane_rsp_data 64
}
set floorplan(links) 12
set floorplan(link_fields) {
  link_req_valid 1 link_req_credit 1 link_req_payload 128 link_rsp_valid 1 link_rsp_payload 80
}
set floorplan(west_ports) {
  clk_core clk_fab rst_core_n rst_fab_n test_mode scan_en scan_in scan_out
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_hwdata
  ahb_hreadyout ahb_hresp ahb_hrdata
}
set floorplan(horizontal_pin_layers) {M4 M6}
set floorplan(vertical_pin_layers) {M5 M7}

# power grid
set pdn(pin_layers) M9
set pdn(rail_layers) {M1 M2}
set pdn(memory_master) none
set pdn(block_master) mou_slice
set pdn(core_strap) {M5 0.312 0.096 5.4}
set pdn(column_gap) 0
set pdn(upper_straps) {{M8 1.6 12.0 feed} {M9 1.6 40.0 20.0}}
# stacks down to M5 are three cuts tall, so that they take few of the M6 tracks over the slices
set pdn(upper_connects) {{M5 M8 0.114 3} {M8 M9 0.114}}
set pdn(block_connects) {{M5 M8 0.114 3}}
set pdn(source_layer) M9
set pdn(source_pitch) 40.0
set pdn(source_offset,VDD) 20.0
set pdn(source_offset,VSS) 20.0

# placement
set place(density) 0.75

# scan
set scan(in_port) {scan_in[%d]}
set scan(out_port) {scan_out[%d]}
set scan(stripe) 4.32
set scan(sync_first_stage) {u_sync2_\w+\.stage1}
