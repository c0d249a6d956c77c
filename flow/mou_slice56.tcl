# full-rate configuration
# The tall outline keeps the base's width, so the top's lane band, channels and lane pin pitch stay
# as they are, and takes the height that gives the starting utilization.
set floorplan(die_width) 86.616

# The side pins keep the base's stretch of 62.476 um below the north end, with the watermarks at
# the top of it, so that they meet the top's channels and merge stages where the base's do. Spread
# over the taller edge, they would reach 79 um further south.
set floorplan(side_pin_span) 62.476

# The outline was frozen with the full-rate RTL at the height that its starting utilization gave.
set floorplan(die_height) 235.440

# power grid
# The core straps are centred between the memory columns. Placed as in the base, the last pair
# stood 7 um short of the east column's keep-out, and the rails beside that column carried the
# memories' clock buffers and hold buffers over that length: 1.21% (VDD) and 1.36% (VSS) at
# memory_clock_2, with the slice's workload power on its placement, against 0.42% and 0.65% centred.
set pdn(centre_core_straps) 1

# placement
set place(density) 0.66

# routing
# The 56-entry netlist still misses the clock, and the repair at global routing fills the north
# end, where the ingress meets the side pins, until one gcell edge lacks a track (149% of
# capacity near (22.8, 214.3) um, 38% of the die over 115%). Detailed routing goes on from there
# and is bounded, so that the layout is counted and its grid judged while the timing is mended.
set route(allow_congestion) 1
set route(end_iteration) 16
set route(second_call) 0

# The full-rate slice keeps the flow's global-route margin of 10 ps, not the base slice's 20: its
# routes already overflow, more repair would add cells to them, and its correlation cannot be
# judged while it does not route.
set grt(setup_margin) 10

# placement's wire estimate
# Placed at the default estimate, the 300 worst endpoints at global routing read 93.6 ps better
# than global routing's parasitics of the same placement give them (rms 105 ps; worst -2.4 ps
# placed against -107.9 ps routed): the routes of this tall slice carry about 0.26 fF a micron,
# where the default prices 0.18. With 0.0319 kOhm and 0.26 fF a micron the mean difference is
# within a few picoseconds (estimate-01), so placement and the tree's repair mend what routing
# would find. Global routing then reads -73.1 ps before its repair (from -107.9 ps) and bounded
# detailed routing ends at 4,604 violations (from 6,363); the slice still does not route
# (full-rate-route-02).
set place(signal_wire_rc) {0.0319 0.26}
