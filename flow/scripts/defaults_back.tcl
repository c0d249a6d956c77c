# clock tree
set cts(small_clock) 10
set cts(small_clock_buffer) BUFx4_ASAP7_75t_L
set cts(block_clock) clk_core

# The tree may spend at most 25 ps of skew, since placement repair counted on that much at the
# worst pairs. Port registers must sit within 47.6 ps (5% of the period) of the mean arrival, which
# holds on placement estimates only, so the ECO mends them on the routed top (eco(port_skew)).
set cts(max_skew) 25

# Register clock pins may see at most 60 ps of slew at the typical corner. The tree is built for
# that slew at the slow corner, whose edges are the slowest; typical is then met with room as
# long as each leaf buffer stands by its registers (see cts(leaf_gap)).
set cts(max_slew) 60

# A leaf buffer of the tree more than this far (um) from the middle of its registers is moved
# there after the tree is built (cts.tcl); 0 leaves them where the tree builder put them.
set cts(leaf_gap) 0

# the tree builder's own choice of non-default rules, and no scaling of a block's offset
set cts(ndr) half
set cts(route_latency_scale) 1.0

# A slice's clock pin plus its insertion delay may arrive up to 15 ps from the mean of the top's
# own registers; beyond that the tree report marks the slice.
set cts(block_tolerance) 15

# The tree builder delivers a slice's pin up to 35 ps late, and one tree level is 30 to 50 ps at
# the slow corner, so the slice's leaf buffer may also be fed from one level further up. Higher
# up, its wire loads nets that most of the tree shares.
set cts(block_feed_levels) 1

# hold repair's own cap on added buffers, as a share of the instances
set cts(hold_buffer_percent) 20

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
set route(allow_congestion) 0

# A second call of the router opens the last knots with new starts, on the wires left.
set route(second_call) 1
set route(diode_cell) ""

# Antenna ratios are repaired to 10% below the limits, because the detailed routes of long nets
# run somewhat longer on each layer than their global routes.
set route(antenna_margin) 10

# finish
set finish(physical_cells) {FILLER* DECAP* TAPCELL*}
set finish(gds_allow_empty) {^fakeregfile_}

# a level takes each hardened block's layout from the block's last stage
set flow(block_gds) eco.gds

# ECO
# An ECO repairs against the sign-off parasitics, so only the rerouted wires are unknown: 5 ps
# covers the detours of the nets that it touches.
set eco(setup_margin) 5
set eco(hold_margin) 5

# Cells that the ECO may put in front of a subtree of the clock tree to delay its registers, from
# the slowest, and how many in a row; eco(port_skew), {CLOCK PS}, turns that step on (eco.tcl).
set eco(delay_cells) {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set eco(delay_stages) 3

# ECO rounds: a round whose routed, extracted result misses setup or hold is followed by another
# on that extraction, up to this many in all.
set eco(rounds) 1

# Where the router leaves a few violations, their nets are taken up and routed afresh, up to
# this many nets; a layout with more is left to the plain second call.
set eco(reroute_nets) 100
