# clock tree
set cts(small_clock) 10
set cts(small_clock_buffer) BUFx4_ASAP7_75t_L
set cts(block_clock) clk_core

# The tree may spend at most 25 ps of skew. Placement repair counted on that much at the worst
# pairs, and port registers must sit within 30 ps of the mean arrival for the port budgets.
set cts(max_skew) 25

# Register clock pins may see at most 60 ps of slew at the typical corner. The tree is built for
# that slew at the slow corner, whose edges are the slowest, so typical is met with room.
set cts(max_slew) 60

# A slice's clock pin plus its insertion delay may arrive up to 15 ps from the mean of the top's
# own registers; beyond that the tree report marks the slice.
set cts(block_tolerance) 15

# global route
# M2 carries the access vias of the M1 pins beside the followpin rails, and M3 takes most of
# the short connections, so both keep more in reserve than the upper layers, whose reserve is
# for the detours of detailed routing.
set grt(adjustment,M2) 0.35
set grt(adjustment,M3) 0.20
set grt(adjustment,M4) 0.15
set grt(adjustment,M5) 0.15
set grt(adjustment,M6) 0.10
set grt(adjustment,M7) 0.10

# detailed route
set route(seed) 7
set route(end_iteration) 64
set route(diode_cell) ""

# Antenna ratios are repaired to 10% below the limits, because the detailed routes of long nets
# run somewhat longer on each layer than their global routes.
set route(antenna_margin) 10

# finish
set finish(physical_cells) {FILLER* DECAP* TAPCELL*}
set finish(gds_allow_empty) {^fakeregfile_}

# ECO
# An ECO repairs against the sign-off parasitics, so only the rerouted wires are unknown: 5 ps
# covers the detours of the nets that it touches.
set eco(setup_margin) 5
set eco(hold_margin) 5
