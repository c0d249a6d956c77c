source [file join [file dirname [info script]] defaults_back.tcl]
source [file join [file dirname [info script]] common.tcl]

proc slack_ns {side corner} {
  return [expr {[worst_slack $side -scene $corner] / 1000.0}]
}

proc tns_ns {corner} {
  return [expr {[total_negative_slack -max -scene $corner] / 1000.0}]
}

proc routing_layers {range} {
  lassign [split $range -] bottom top
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $bottom] getRoutingLevel]
  set high [[$tech findLayer $top] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

open_stage 5_cts {SS FF} 1
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# capacity held back on each layer
set_global_routing_layer_adjustment $flow(signal_layers) $grt(adjustment)
foreach layer [routing_layers $flow(signal_layers)] {
  if {[info exists grt(adjustment,$layer)]} {
    set_global_routing_layer_adjustment $layer $grt(adjustment,$layer)
  }
}

stage_hook global_route
set start [clock seconds]
# A level whose global routes may overflow goes on to detailed routing, so that its congestion
# and violations are counted on a routed layout.
set congestion_options [expr {$route(allow_congestion) ? "-allow_congestion" : ""}]
if {[catch {global_route {*}$congestion_options -congestion_report_file [file join $report_dir congestion.rpt]} message]} {
  puts "route: global routing ends with overflow, see reports/congestion.rpt: $message"
  exit 1
}
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
set before [format "before_repair wns_ns %.3f tns_ns %.3f hold_ns %.3f" \
  [slack_ns -max SS] [tns_ns SS] [slack_ns -min FF]]
puts "route: $before"

# repair on the global routes; only what moved is routed again
global_route -start_incremental
stage_hook route_repair
repair_design
repair_timing -setup -setup_margin $grt(setup_margin)
repair_timing -hold -hold_margin $grt(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
join_fences
detailed_placement
check_placement
if {[catch {global_route -end_incremental {*}$congestion_options -congestion_report_file [file join $report_dir congestion_repaired.rpt]} message]} {
  puts "route: global routing after repair ends with overflow: $message"
  exit 1
}

# Worst setup slack at the slow corner on the final global routes, not clipped at zero, for the
# correlation with extraction.
estimate_parasitics -global_routing
set text [format "wns_ns %.3f\ntns_ns %.3f\nhold_wns_ns %.3f\n%s\nglobal_route_seconds %d\n\n" \
  [slack_ns -max SS] [tns_ns SS] [slack_ns -min FF] $before [expr {[clock seconds] - $start}]]
foreach command {
  report_design_area
  {report_clock_latency -digits 1}
  {report_clock_skew -setup -digits 1}
  {report_clock_skew -hold -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -scene SS -group_path_count 5 -format full_clock_expanded}
  {report_checks -path_delay min -scene FF -group_path_count 3}
} {
  with_output_to_variable output {uplevel #0 $command}
  append text "$output\n"
}
write_report grt_timing.rpt $text
with_output_to_variable usage {report_wire_length -summary -global_route}
write_report grt_layers.rpt $usage

# judging a change ends here when only the global routes are wanted
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
  exit
}

# antennas
set antennas [check_antennas -report_file [file join $report_dir antenna_grt.rpt]]
if {$antennas > 0} {
  if {$route(diode_cell) ne ""} {
    repair_antennas $route(diode_cell) -ratio_margin $route(antenna_margin)
  } else {
    repair_antennas -jumper_only -ratio_margin $route(antenna_margin)
  }
}

stage_hook detailed_route
set start [clock seconds]
lassign [split $flow(signal_layers) -] bottom top
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $report_dir drc.rpt] -droute_end_iter $route(end_iteration) -or_seed $route(seed) -verbose 1]
detailed_route {*}$route_options

# A second call starts from the wires left and opens the last knots with new starts.
set violations [detailed_route_num_drvs]
if {$violations > 0 && $route(second_call)} {
  puts "route: $violations violations after the first call, routing again"
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
}
set seconds [expr {[clock seconds] - $start}]

set unrouted [unrouted_nets]
set text [format "router_violations %d\nunrouted_nets %d\nantenna_nets_global %d\ndetailed_route_seconds %d\n" \
  $violations [llength $unrouted] $antennas $seconds]
foreach name [lrange $unrouted 0 49] {
  append text "unrouted $name\n"
}

# the database and DEF go out before extraction, which drops the router's patches
save_stage 6_route

# Extraction refuses a layout with shorts, and the stage then reports no extracted slack.
if {[catch {extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]} message]} {
  append text "extraction_failed $message\n"
} else {
  write_spef [file join $build_dir 6_route.spef]
  read_spef [file join $build_dir 6_route.spef]
  read_constraints
  read_spef [file join $build_dir 6_route.spef]
  append text [format "wns_ns %.3f\ntns_ns %.3f\nhold_wns_ns %.3f\nhold_wns_slow_ns %.3f\n" \
    [slack_ns -max SS] [tns_ns SS] [slack_ns -min FF] [slack_ns -min SS]]
  write_timing_report route_timing.rpt
}
write_report route.rpt $text
puts -nonewline $text
