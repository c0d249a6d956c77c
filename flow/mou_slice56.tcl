# full-rate configuration
# The tall outline keeps the base's width, so the top's lane band, channels and lane pin pitch stay
# as they are, and takes the height that gives the starting utilization.
set floorplan(die_width) 86.616
