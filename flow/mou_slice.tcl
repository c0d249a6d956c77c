# libraries
set flow(macros) {
  {fakeregfile_64x64 $platform_dir/lef/fakeregfile_64x64.lef {TT $platform_dir/lib/NLDM/fakeregfile_64x64.lib}}
}
set flow(signal_layers) M2-M5
set flow(clock_layers) M4-M5

# floorplan
set floorplan(plan) floorplan_slice.tcl
set floorplan(utilization) 0.62
set floorplan(aspect_ratio) 1.78

# The outline was frozen with the first release's RTL, and a later RTL keeps it.
set floorplan(die_width) 86.616
set floorplan(die_height) 152.820
set floorplan(memory_master) fakeregfile_64x64

# memories in sorted-name order: request queue link 0 (address, data), link 1 (address, data),
# then the return buffer for link 0 and link 1; each is {column place}, place 0 at the south end
set floorplan(memory_slots) {{west 0} {west 1} {east 0} {east 1} {west 2} {east 2}}
set floorplan(memory_units) {u_request_queue u_request_queue u_request_queue u_request_queue u_return_buffer u_return_buffer}

set floorplan(memory_gap) 0.04

# keep-out beside the pin edge of a memory column and above it
set floorplan(macro_halo_x) 2.16
set floorplan(macro_halo_y) 1.08

set floorplan(lanes) 4
set floorplan(lane_fields) {
  lane_req_valid 1 lane_req_ready 1 lane_req_store 1 lane_req_class 4 lane_req_tag 8
  lane_req_strobe 8 lane_req_addr 40 lane_req_data 64
  lane_rsp_valid 1 lane_rsp_ready 1 lane_rsp_error 1 lane_rsp_tag 8 lane_rsp_data 64
}
set floorplan(links) 2
set floorplan(link_fields) {
  link_req_valid 1 link_req_credit 1 link_req_payload 128 link_rsp_valid 1 link_rsp_payload 80
}
# Side pins are listed from the north end down. The watermarks come first, nearest the lane band
# where the merge stages stand; listed last they left the top 80 um of channel to cross.
set floorplan(west_ports) {
  token_in_watermark time_stamp cfg_slice_index clk_core rst_n test_mode scan_en scan_in
}
set floorplan(east_ports) {
  token_out_watermark cfg_class_order cfg_class_span status_drained status_idle status_fatal
  status_error scan_out
}
set floorplan(horizontal_pin_layers) {M4 M2}
set floorplan(vertical_pin_layers) M5

# power grid
set pdn(pin_layers) M5
set pdn(rail_layers) {M1 M2}
set pdn(memory_master) fakeregfile_64x64
set pdn(core_strap) {M5 0.312 0.096 5.4}
set pdn(column_strap) {M5 0.696 0.072 2.4 3}
set pdn(column_pin_clearance) 1.0
set pdn(column_gap) 2.16
set pdn(source_layer) M5
set pdn(source_pitch) $pdn(feed_pitch)
set pdn(source_offset,VDD) $pdn(feed_offset,VDD)
set pdn(source_offset,VSS) $pdn(feed_offset,VSS)

# placement
set place(density) 0.68

# clock tree
set cts(memories) fakeregfile_64x64

# scan
set scan(in_port) {scan_in[%d]}
set scan(out_port) {scan_out[%d]}
set scan(stripe) 4.32
set scan(sync_first_stage) {^$}

# hold
# Chain paths between the slot registers of one lane cross two gated branches of the tree, and
# detailed routing took up to 8 ps off the 10 ps that repair left them (ECO after route-top-08).
# Padding them 20 ps before routing puts the buffers in place for the router. An ECO that padded
# 20 ps after routing put in 4,338 buffers and left 39,026 router violations.
set cts(hold_margin) 20
set grt(hold_margin) 20

# global route
# Closing the repair's incremental session routes the repaired nets again round the congestion.
# On this placement setup fell from +29 ps on the repair's own routes to +8 ps on the final ones,
# 40.7 ps below the extracted +48.7 ps, where the specification allows 40 (error-reset-01).
# Aimed at 20 ps, the repair leaves +26 ps on the final routes (correlation-09).
set grt(setup_margin) 20

# ECO
# Without sign-off's parasitics the ECO repairs on the flow's own extraction, which read hold at
# scan_in[0] 4.7 ps better than sign-off did (signoff-slice-04), so hold keeps a 10 ps pad.
set eco(hold_margin) 10
