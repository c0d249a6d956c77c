source [file join [file dirname [info script]] defaults_back.tcl]
source [file join [file dirname [info script]] common.tcl]

proc slack_ns {side corner} {
  return [expr {[worst_slack $side -scene $corner] / 1000.0}]
}

# the cell and place of every instance, and the pins of every signal net
proc layout_state {} {
  set insts [dict create]
  foreach inst [[block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {list PIN [$bterm getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_final"}]
open_stage $eco_from {SS FF} 1
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# parasitics: sign-off's own extraction when it is there, else the level's
# Sign-off's files are read only when ECO_SPEF_DIR names them, so that make rebuilds the same
# ECO whether or not a sign-off run has left its files behind.
set signoff_spef [info exists ::env(ECO_SPEF_DIR)]
if {$signoff_spef} {
  set spef_dir $::env(ECO_SPEF_DIR)
  foreach corner {SS FF} {
    if {![file exists [file join $spef_dir $corner.spef]]} {
      error "eco: no $corner.spef in $spef_dir"
    }
  }
}
set spef_files {}
if {$signoff_spef} {
  foreach corner {SS FF} {
    dict set spef_files $corner [file join $spef_dir $corner.spef]
  }
} else {
  puts "eco: ECO_SPEF_DIR is not set, so the layout is extracted here"
  if {[catch {extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]} message]} {
    puts "eco: extraction refused the layout ($message), so repair goes by placement estimates"
  } else {
    write_spef [file join $build_dir 8_eco_before.spef]
    foreach corner {SS FF} {
      dict set spef_files $corner [file join $build_dir 8_eco_before.spef]
    }
  }
}
foreach pass {1 2} {
  if {[dict size $spef_files]} {
    dict for {corner file} $spef_files {
      read_spef -corner $corner $file
    }
  } else {
    estimate_parasitics -placement
  }
  if {$pass == 1} {
    read_constraints
  }
}
set before [format "before wns_ns %.3f hold_wns_ns %.3f" [slack_ns -max SS] [slack_ns -min FF]]
puts "eco: $before"

lassign [layout_state] insts_before nets_before
remove_fillers
global_route -start_incremental

# edits by hand come first, then repair
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
}
# Kept buffers (port buffers and the planned test trees) are out of repair's reach. One whose
# loads see more than eco(kept_slew) ps at the slow corner takes a stronger buffer here.
set upsized {}
if {[info exists eco(kept_slew)] && $eco(kept_slew) > 0} {
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] || ![regexp {^BUFx(\d+)} $master -> drive]} {
      continue
    }
    set output [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/Y]
    set worst 0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > $eco(kept_slew)} {
      set stronger [expr {$drive >= 12 ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      $inst setDoNotTouch 1
      lappend upsized "[$inst getName] $master $stronger [format %.0f $worst]"
    }
  }
}
puts "eco: [llength $upsized] kept buffers upsized"
foreach line $upsized {
  puts "eco: upsized $line"
}

stage_hook eco
# Repair runs only where a check fails, because the sizer may otherwise resize cells all over
# the block for area, and every net of a resized cell is routed again.
repair_design
if {[worst_slack -max] < $eco(setup_margin)} {
  repair_timing -setup -setup_margin $eco(setup_margin)
}
if {[worst_slack -min] < $eco(hold_margin)} {
  repair_timing -hold -hold_margin $eco(hold_margin)
}

# only new and resized cells move
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name] &&
      [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of nets whose pins changed or moved are routed again
lassign [layout_state] insts_after nets_after
set touched 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$changed} {
    foreach pin [dict get $nets_after $name] {
      lassign $pin inst
      if {$inst ne "PIN" && (![dict exists $insts_before $inst] ||
          [dict get $insts_before $inst] ne [dict get $insts_after $inst])} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched nets routed again"
global_route -end_incremental

lassign [split $flow(signal_layers) -] bottom top
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $report_dir eco_drc.rpt] -droute_end_iter $route(end_iteration) -or_seed $route(seed) -verbose 1]
detailed_route {*}$route_options
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  puts "eco: $violations violations after the first call, routing again"
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
}

filler_placement $finish(fill_cells)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

set unrouted [unrouted_nets]
save_stage 8_eco
write_verilog -remove_cells [physical_cells] [file join $build_dir eco.v]
stream_gds 8_eco.def eco.gds eco_gds.log

set text [format "router_violations %d\nunrouted_nets %d\nnets_routed_again %d\n%s\n" \
  $violations [llength $unrouted] $touched $before]
if {[catch {extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]} message]} {
  append text "extraction_failed $message\n"
} else {
  write_spef [file join $build_dir 8_eco.spef]
  read_spef [file join $build_dir 8_eco.spef]
  read_constraints
  read_spef [file join $build_dir 8_eco.spef]
  append text [format "wns_ns %.3f\nhold_wns_ns %.3f\n" [slack_ns -max SS] [slack_ns -min FF]]
  write_timing_report eco_timing.rpt
}
write_report eco.rpt $text
puts -nonewline $text
