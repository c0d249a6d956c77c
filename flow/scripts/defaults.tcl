# technology
set flow(tech_lef) asap7_tech_1x_201209.lef
set flow(vt_lefs) {L SL R}
set flow(site) asap7sc7p5t
set flow(tap_cell) TAPCELL_ASAP7_75t_L
set flow(macros) {}

# floorplan
set floorplan(core_margin) 1.08
set floorplan(tap_distance) 25
set floorplan(pin_min_tracks) 2
set floorplan(corner_keepout) 2.0

# power
# A slice is fed through stacked vias where the top's M8 straps cross its M5 straps. The rows
# of those stacks are fixed here, in slice coordinates, so that both levels agree on them.
set pdn(feed_pitch) 12.0
set pdn(feed_offset,VDD) 3.0
set pdn(feed_offset,VSS) 9.0
set pdn(centre_core_straps) 0

# placement
set place(density) 0.70

# Setup repair after placement aims 40 ps (4% of clk_core) past zero. The clock tree adds about
# 25 ps of skew at the worst pairs and routed wires run about 15 ps longer than the placement
# estimate on the longest paths, and neither is seen yet.
set place(setup_margin) 40

# scan
set scan(chains) 8
set scan(enable_port) scan_en
set scan(leaf_fanout) 32
set scan(tree_fanout) 16
set scan(buffer) BUFx4_ASAP7_75t_L
set scan(lockup) DLLx1_ASAP7_75t_L
set scan(inverter) INVx2_ASAP7_75t_L

# Repair may rebuild the scan enable tree, since the flow times the enable as a free input.
set scan(keep_enable_tree) 0
set scan(enable_levels) 8

# Test inputs with few loads far apart get a planned repeater tree. At the slow corner a BUFx4
# drives 60 um of M4 and a few pins in well under 100 ps of slew, a third of the 320 ps limit.
set scan(spine_ports) {}
set scan(spine_buffer) BUFx4_ASAP7_75t_L
set scan(spine_span) 60

# clock tree
set cts(buffers) BUFx*_ASAP7_75t_L
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(wire_layer) M5
set cts(memories) {}
set cts(memory_clock_pins) {rclk wclk}

# After the tree only the routed wires are unknown: 20 ps covers their detours and the coupling
# that global routing sees on long nets.
set cts(setup_margin) 20

# Hold is padded 10 ps past zero: flat timing across the hierarchy read hold inside a block
# 4 to 6 ps worse than the block alone, and the rest covers the router's detours on short paths.
set cts(hold_margin) 10

# global route
set grt(adjustment) 0.25

# Global-route parasitics must fall within 40 ps of extraction; 10 ps of setup margin keeps the
# usual half of that error on the safe side without paying for the full spread.
set grt(setup_margin) 10
set grt(hold_margin) 10

# finish
# Each threshold flavour needs fillers of its own implant.
set finish(fill_cells) {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend finish(fill_cells) ${cell}_ASAP7_75t_$vt
  }
}
