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

# The link band also takes the hold buffers of the link inputs and of the slices' request outputs,
# about 2,500 ends that each need 60 to 100 ps of padding, since the inputs are held against the
# mean clock arrival with no credit for the common tree. At the shared margin (4.32 um) hold
# repair found its rows packed and left over 1,300 of them failing.
set floorplan(band_margin,link) 1.50

set floorplan(notch_share) 0.25
set floorplan(channel) 10.8
set floorplan(slice_halo) 1.08

# Lane band height for the wiring along it. Beside each merge half the band carries the outer
# slices' watermarks, the near results to the last stages, both halves' oldest buses and the
# class masks, about 1,700 nets and 3,000 with the lane, reset and scan wires that cross them.
# At 48.6 um the global route of the clock-tree checkpoint asked 35 tracks where 26 were free
# at the worst edges beside both halves (9% of the die over), so the band is a third taller.
set floorplan(lane_band_wiring) 64.8

# cells of each band, by instance name; the lanes of the west arm are picked out by number
set floorplan(band,link) {^g_link\[}
set floorplan(band,lane) {^(g_lane\[|g_config\[|u_token_merge\.|u_time\.)}
set floorplan(band,west) {^(u_ahb_regs\.|u_config_sync\.|u_reset_sync_)}
set floorplan(west_lanes) 4
set floorplan(north_lanes) 2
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

# The first merge stages are filled to 40% only. At the starting 62%, setup repair at global
# routing filled them with buffers, and the global route after repair overflowed at their foot
# (7% of the die, up to 149% beside the west half).
set floorplan(merge_utilization) 0.40

# Each slice's port reset synchronizer and its bypass gate are fenced in the lane band over the
# middle of the slice, just above the merge fences. Left free, they were drawn toward the reset
# and test pins on the west edge, up to 300 um from the outputs that they close.
set floorplan(port_reset) {^g_port_reset\[(\d+)\]\.}
set floorplan(port_reset_width) 4.32

# Each slice's last merge stage is fenced over the slice's west edge, where its watermark inputs
# come out, right above the first stages. Left free, the three of each half gathered round their
# half, and global routing overflowed there by up to 149%. The fences are filled to 40% only,
# since each takes about 1,000 nets across a few hundred square microns.
set floorplan(picks) {^u_token_merge\.g_slice\[(\d+)\]\.u_pick\.}
set floorplan(pick_utilization) 0.40
set floorplan(pick_height) 10.8

# The crossing is fenced so that its core side stays beside its fabric side. The edge registers
# find their bands by their pins.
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
# Pins on the notch's edges stand 0.08 um inside the die. The router takes the notch as an
# obstruction, and a pin that touches it counted as a short and an end-of-line fault, 8,888 on
# the 4,444 pins of lanes 2 to 23. 0.08 um clears the largest end-of-line and corner spacing of
# M4 to M7 (0.075 um).
set floorplan(notch_pin_inset) 0.08
set floorplan(horizontal_pin_layers) {M4 M6}
set floorplan(vertical_pin_layers) {M5 M7}

# power grid
set pdn(pin_layers) M9
set pdn(rail_layers) {M1 M2}
set pdn(memory_master) none
set pdn(block_master) mou_slice
set pdn(core_strap) {M5 0.312 0.096 5.4}
set pdn(column_gap) 0
# M8 and M9 are 0.4 ohm a square, and the deck allows no strap over 2.0 um on either. M8 keeps
# the 12 um pitch of the slices' feed rows at 1.8 um: at 2.0 um the generator dropped the stacks
# of the first feed row on the slices' memory-column straps (36 places). Under each bump column M9 is a
# bundle of three 2.0 um straps 1.2 um apart, 8.4 um across, all under the bump's pad: a single
# 1.6 um strap per column carried the bump's current along 20 um of thin metal, and the top's
# drop with the slices' current was 1.90% (VDD) and 2.80% (VSS) against its 1.5% share
# (route-top-09). The columns stand 10 um further west than on route-top-09, so that slice 0's
# west straps and slice 5's east straps each have a column of either rail within 18 um; VSS's
# first column had been 27 um from slice 0's west edge. check-ir-blocks read 0.81% and 0.86% on
# route-top-10.
set pdn(upper_straps) {{M8 1.8 12.0 feed} {M9 2.0 40.0 10.0 3 1.2}}
# stacks down to M5 are three cuts tall, so that they take few of the M6 tracks over the slices
set pdn(upper_connects) {{M5 M8 0.114 3} {M8 M9 0.114}}
set pdn(block_connects) {{M5 M8 0.114 3}}

# The core straps on M5 stop short of each slice: ending on its edge, a VSS strap stood closer to
# the slice's own M5 than the spacing rule allows (route-top-07).
set pdn(block_halo) 0.5
set pdn(source_layer) M9
set pdn(source_pitch) 40.0
# Each bump lands on a 10 um square pad, which joins every M9 strap of its bundle along 10 um.
# Bumps of the two rails stand 20 um apart along a row, which leaves 10 um between pads.
set pdn(bump_pad) 10.0
set pdn(source_offset,VDD) 20.0
set pdn(source_offset,VSS) 20.0

# placement
set place(density) 0.55

# clock tree
# Clock nets get no non-default rule. With the tree builder's rule on every level but the last,
# the global routes made the top's registers 106 ps later at the slow corner than the placement
# estimate, slices 3 to 5 some 100 ps later but slices 0 to 2 only 35, which no trim on the
# estimate can foresee. Without it every part of the tree grows alike.
set cts(ndr) none

# Global routes make the top's part of the tree about 15% slower than the placement estimate
# (mean register arrival 586 to 674 ps at SS and 380 to 440 ps at FF, slice pins 13% to 18%),
# while a slice's own insertion delay stays, so the top's part of a slice's offset is scaled.
set cts(route_latency_scale) 1.15

# Hold repair may add buffers up to 40% of the instances. An input is held against the mean
# clock arrival with no credit for the common tree, so the 5% derates on a tree of about 520 ps
# at the slow corner cost some 50 ps, and each of about 4,000 lane and link inputs needs three
# to eight buffers. At the default 20% hold repair stopped with 1,519 ends failing.
set cts(hold_buffer_percent) 40

# The tree builder keeps its cells out of the fences, and legalization pushed the leaf buffers
# of the merge fences' registers up to 43 um away (route-top-08), where their long leaf wires gave
# 68 ps of clock slew at the typical corner against the 60 allowed. Leaf buffers more than 10 um
# from the middle of their registers are moved there; the mean distance is then 1.9 um and the
# worst 9.3 um, and the worst register clock pin at the typical corner 49 ps.
set cts(leaf_gap) 10

# routing
# Detailed routing of the top is bounded, so that a layout that does not converge still ends
# with its count of violations in reasonable time. Run f converged in 550 s, while runs g and j
# still held 1,000 to 4,200 violations after 20 to 28 minutes.
set route(end_iteration) 12
set route(second_call) 0

# scan
set scan(in_port) {scan_in[%d]}
set scan(out_port) {scan_out[%d]}
set scan(stripe) 4.32
set scan(sync_first_stage) {u_sync2_\w+\.stage1}

# Setup repair at placement rebuilt the top's scan enable tree into chains of small inverters,
# whose slews reached 0.57 ns, so the tree is kept from repair. Kept as a plain tree, its third
# level drove eleven buffers across the die at 0.61 ns. Two levels of clusters are built, and a
# repeater tree from the port joins them as it joins the test_mode loads. No sign-off mode times
# a path through either. In the slice the enable has 500 ps of its budget used outside, and only
# repair's rebuilt tree meets the clock gates' enable checks in the flow.
set scan(keep_enable_tree) 1
set scan(enable_levels) 2

# Sign-off read up to 0.40 ns of slew on the scan enable's leaf nets where the flow's own
# extraction read 0.27 ns (route-top-08, before this step), so the ECO mends a kept buffer from
# 0.20 ns. On route-top-10 that was not enough: clusters cut by count had taken loads from both the
# lane band and the link band, across the slices, so that a second-level net ran 430 um to 16
# loads and leaf nets of 32 loads spanned 156 um. Sign-off read up to 0.37 ns (limit 0.32) behind
# the ECO's BUFx12f, on nets where the flow read 0.18 to 0.28 ns (signoff-top-06). The ECO now
# mends from 0.14 ns, and a kept net whose loads lie on both sides of an empty band wider than
# 20 um gets a buffer for each side.
set eco(kept_slew) 140
set eco(kept_gap) 20
set eco(kept_split_cell) BUFx6f_ASAP7_75t_L

# Port registers of clk_core more than 30 ps early against the mean clock arrival at a corner, on
# the flow's extraction, get a delay in front of their subtree of the tree in the ECO. Sign-off
# allows 47.6 ps (5% of the period); its figures were within 7 ps of the extraction's on
# route-top-08, and typical lies between the two corners that the ECO reads.
set eco(port_skew) {clk_core 30}

# After the delays in the tree the ECO adds some 4,800 hold buffers, whose wires its repair cannot
# see: setup repaired to +10 ps read -5 ps once routed and extracted. A second round repairs on
# the new extraction.
set eco(rounds) 2

# Flat timing across both levels counts the input budgets from the register nearest the mean
# clock arrival of both levels' registers, which at FF lay about 8 ps before the top's own, and
# the flow's extraction read hold on input paths about 6 ps better than sign-off's: the worst
# input, 14.7 ps here, was +8.5 ps at sign-off and -0.15 ps flat (route-top-09). Endpoints of
# inputs below 22 ps of hold get delay buffers while they keep 100 ps of setup; those below
# 22 ps had 200 ps or more of setup. On route-top-10 the first ECO round put in 348.
set eco(port_hold_margin) 22
set eco(port_hold_setup) 100

# test_mode reaches every slice and the reset synchronizers from the north-west corner
set scan(spine_ports) {test_mode scan_en}
