# full-rate configuration
# The tall outline keeps the base's width, so the top's lane band, channels and lane pin pitch stay
# as they are, and takes the height that gives the starting utilization.
set floorplan(die_width) 86.616

# The side pins keep the base's stretch of 62.476 um below the north end, with the watermarks at
# the top of it, so that they meet the top's channels and merge stages where the base's do. Spread
# over the taller edge, they would reach 79 um further south.
set floorplan(side_pin_span) 62.476

# power grid
# The core straps are centred between the memory columns. Placed as in the base, the last pair
# stood 7 um short of the east column's keep-out, and the rails beside that column carried the
# memories' clock buffers and hold buffers over that length: 1.21% (VDD) and 1.36% (VSS) at
# memory_clock_2, with the slice's workload power on its placement, against 0.42% and 0.65% centred.
set pdn(centre_core_straps) 1
