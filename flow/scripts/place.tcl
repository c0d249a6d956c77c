source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts scan.tcl]

open_stage 3_pdn SS
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set_signal_estimate

# Sign-off asks for a buffer at every port that switches, so that a level's views do not depend
# on what drives or loads its pins at the next level.
buffer_ports

global_placement -timing_driven -density $place(density)

# chains follow the first placement
stitch_scan_chains
buffer_scan_enable
foreach port $scan(spine_ports) {
  buffer_spine $port
}
buffer_bare_inputs
keep_port_buffers

estimate_parasitics -placement
repair_design
stage_hook place_repair
repair_timing -setup -setup_margin $place(setup_margin)
join_fences
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
write_timing_report place.rpt
save_stage 4_place
