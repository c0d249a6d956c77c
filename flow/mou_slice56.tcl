# full-rate configuration
# The tall outline keeps the base's width, so the top's lane band, channels and lane pin pitch stay
# as they are, and takes the height that gives the starting utilization.
set floorplan(die_width) 86.616

# The side pins keep the base's stretch of 62.476 um below the north end, with the watermarks at
# the top of it, so that they meet the top's channels and merge stages where the base's do. Spread
# over the taller edge, they would reach 79 um further south.
set floorplan(side_pin_span) 62.476

# the height comes from the starting utilization until the full-rate outline is frozen
unset -nocomplain floorplan(die_height)

# placement
set place(density) 0.66
