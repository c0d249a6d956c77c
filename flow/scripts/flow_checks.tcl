source [file join [file dirname [info script]] common.tcl]

# latest checkpoint of the level
set stage ""
foreach candidate {8_eco 7_final 6_route 5_cts 4_place 3_pdn 2_floorplan} {
  if {[file exists [file join $build_dir $candidate.odb]]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  error "flow checks: no checkpoint in $build_dir"
}
set routed [expr {$stage in {6_route 7_final 8_eco}}]
set tree_built [expr {$routed || $stage eq "5_cts"}]
open_stage $stage {SS FF} $tree_built
set lines [list "stage $stage"]

# A routed level is judged on the parasitics that the flow extracted from it, each corner read
# on its own. Global-route estimates stand in only where extraction refused the layout.
set spef [file join $build_dir $stage.spef]
foreach pass {1 2} {
  if {$routed && [file exists $spef]} {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
    set source extracted
  } elseif {$routed} {
    estimate_parasitics -global_routing
    set source global_route
  } else {
    estimate_parasitics -placement
    set source placement
  }
  if {$pass == 1} {
    read_constraints
  }
}
lappend lines "parasitics $source"

# endpoints without a timing check
# An input port that drives nothing is listed by the timer as an endpoint. Those are counted
# apart as unread inputs, which sign-off's structure check judges against its allow list.
set setup_file [file join $report_dir flow_check_setup.txt]
check_setup -verbose -unconstrained_endpoints > $setup_file
set text [string trim [read_text $setup_file]]
set unconstrained 0
set unread {}
if {$text ne ""} {
  set listed [split $text \n]
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} [lindex $listed 0] -> count]} {
    error "flow checks: unread check_setup output: [lindex $listed 0]"
  }
  foreach name [lrange $listed 1 end] {
    set name [string trim $name]
    set bterm [[block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" \
          && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      lappend unread $name
    } else {
      incr unconstrained
    }
  }
  if {$unconstrained + [llength $unread] != $count} {
    error "flow checks: check_setup counted $count endpoints and listed [expr {$unconstrained + [llength $unread]}]"
  }
}
lappend lines "unread_inputs [llength $unread]"
lappend lines "unconstrained_endpoints $unconstrained"

# macros inside the core, placed and apart
set core [[block] getCoreArea]
set macros {}
set illegal 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr illegal
  }
  foreach other $macros {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] \
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      incr illegal
    }
  }
  lappend macros $box
}
lappend lines "illegal_macros $illegal"

# supply pins left off a supply net
set unconnected 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
lappend lines "unconnected_supplies $unconnected"

if {$stage ni {2_floorplan 3_pdn}} {
  lappend lines "ports_without_buffer [llength [ports_without_buffer]]"
}

lappend lines [format "setup_wns_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
lappend lines [format "hold_wns_ns %.4f" [expr {[sta::worst_slack -min] / 1000.0}]]

# router figures, from the report of the stage that routed last
if {$routed} {
  set route_report [read_text [file join $report_dir [expr {$stage eq "8_eco" ? "eco.rpt" : "route.rpt"}]]]
  foreach {key name} {unrouted_nets unrouted_nets router_violations router_drc} {
    if {![regexp -line "^$key (\\d+)\$" $route_report -> value]} {
      error "flow checks: no $key in the router's report"
    }
    lappend lines "$name $value"
  }
}

write_report flow_checks.txt "[join $lines \n]\n"
puts [join $lines \n]
