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

# clock arrival at a register pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# clock pins of the edge-triggered registers of a clock that take an input port or drive an
# output port; the clocks' own ports are no inputs here, and hardened blocks no registers
proc port_register_pins {clock} {
  set sources {}
  foreach other [all_clocks] {
    foreach source [get_property $other sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $sources} continue
    set port
  }]
  set cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  set registers [dict create]
  foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && [dict exists $cells [get_full_name $cell]]} {
      dict set registers [get_full_name $pin] $pin
    }
  }
  return [dict values $registers]
}

# {pin {corner offset}}: the pins' clock arrivals against the corners' means
proc pin_offsets {pins means} {
  set offsets [dict create]
  foreach pin $pins {
    dict for {corner mean} $means {
      dict set offsets $pin $corner [expr {[clock_arrival $pin $corner] - $mean}]
    }
  }
  return $offsets
}

# {corner {low high}} over the pins, and the pins at the ends of each corner's range
proc offset_range {pins offsets} {
  set range [dict create]
  set ends {}
  foreach corner [dict keys [dict get $offsets [lindex $pins 0]]] {
    set low ""
    set high ""
    foreach pin $pins {
      set offset [dict get $offsets $pin $corner]
      if {$low eq "" || $offset < $low} {
        set low $offset
        set low_pin $pin
      }
      if {$high eq "" || $offset > $high} {
        set high $offset
        set high_pin $pin
      }
    }
    dict set range $corner [list $low $high]
    lappend ends $low_pin $high_pin
  }
  return [list $range [lsort -unique $ends]]
}

# the farthest that a range lies from the mean at any corner
proc range_score {range} {
  set worst 0
  dict for {corner bounds} $range {
    lassign $bounds low high
    set worst [expr {max($worst, abs($low), abs($high))}]
  }
  return $worst
}

proc range_text {range} {
  set text {}
  dict for {corner bounds} $range {
    lappend text [format "%s %.1f %.1f" $corner {*}$bounds]
  }
  return [join $text ", "]
}

# {input_pin output_net} of each cell on the net that passes the clock on: buffers and clock gates
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend children [list $iterm $output]
    }
  }
  return $children
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# {net {pins registers}} for each net of the tree from the root net: the given register clock
# pins below it, and the count of all registers below it
proc pins_below {root pins} {
  set wanted [dict create]
  foreach pin $pins {
    dict set wanted [plain_name [get_full_name $pin]] $pin
  }
  set order {}
  set stack [list $root]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend order $net
    foreach child [clock_children $net] {
      lappend stack [lindex $child 1]
    }
  }
  set below [dict create]
  foreach net [lreverse $order] {
    set found {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
      set name [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $wanted $name]} {
        lappend found [dict get $wanted $name]
      }
    }
    foreach child [clock_children $net] {
      lassign [dict get $below [lindex $child 1]] child_found child_registers
      lappend found {*}$child_found
      incr registers $child_registers
    }
    dict set below $net [list $found $registers]
  }
  return $below
}

# Puts up to eco(delay_stages) buffers in a row in front of the input pin, each of the size that
# brings the pins nearest the mean, while each brings them nearer. Judged on the pins at the ends
# of the range, since the whole subtree moves alike; share is the part of the registers that the
# subtree holds, by which the mean moves with it. Returns the cells put in and the delay at each
# corner.
proc delay_subtree {input pins offsets means share name} {
  global eco
  lassign [offset_range $pins $offsets] range ends
  set score [range_score $range]
  set inst [$input getInst]
  set pin_name "[$inst getName]/[[$input getMTerm] getName]"
  lassign [inst_centre $inst] x y
  set chosen {}
  set delay [dict create]
  foreach corner [dict keys $means] {
    dict set delay $corner 0.0
  }
  for {set stage 0} {$stage < $eco(delay_stages)} {incr stage} {
    set parent [$input getNet]
    if {[catch {insert_buffer -buffer_cell [lindex $eco(delay_cells) 0] -load_pins [get_pins $pin_name] \
        -location [list [microns $x] [microns $y]] -buffer_name ${name}_$stage -net_name ${name}_$stage} buffer]} {
      break
    }
    set db_buffer [[block] findInst [get_full_name $buffer]]
    set best ""
    foreach master $eco(delay_cells) {
      $db_buffer swapMaster [[ord::get_db] findMaster $master]
      set now [pin_offsets $ends $means]
      set trial [dict create]
      set shift [dict create]
      foreach corner [dict keys $means] {
        set moved [expr {[tcl::mathop::+ {*}[lmap pin $ends {expr {[dict get $now $pin $corner] - [dict get $offsets $pin $corner]}}]] / [llength $ends]}]
        dict set shift $corner $moved
        foreach pin $ends {
          dict set trial $pin $corner [expr {[dict get $now $pin $corner] - $share * ([dict get $delay $corner] + $moved)}]
        }
      }
      set trial_score [range_score [lindex [offset_range $ends $trial] 0]]
      if {$best eq "" || $trial_score < [lindex $best 0]} {
        set best [list $trial_score $master $shift]
      }
    }
    lassign $best trial_score master shift
    if {$trial_score >= $score} {
      # no size helps: the input takes its old net back
      set added_net [[$db_buffer findITerm Y] getNet]
      $input disconnect
      odb::dbInst_destroy $db_buffer
      odb::dbNet_destroy $added_net
      $input connect $parent
      break
    }
    $db_buffer swapMaster [[ord::get_db] findMaster $master]
    $db_buffer setDoNotTouch 1
    lappend chosen "[$db_buffer getName] $master"
    set score $trial_score
    set offsets [dict merge $offsets [pin_offsets $ends $means]]
    dict for {corner moved} $shift {
      dict set delay $corner [expr {[dict get $delay $corner] + $moved}]
    }
  }
  return [list $chosen $delay]
}

proc clock_means {clock corners} {
  set means [dict create]
  foreach corner $corners {
    dict set means $corner [mean_clock_arrival $clock $corner]
  }
  return $means
}

# Delay buffers in front of each endpoint of an input port whose hold slack lies below
# eco(port_hold_margin) ps, one at a time, while the endpoint keeps eco(port_hold_setup) ps of
# setup slack. Returns the number of buffers.
proc port_hold_repair {} {
  global eco
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $sources} continue
    set port
  }]
  set added 0
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set pin_name [get_full_name $pin]
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [inst_centre $inst] x y
    for {set stage 0} {$stage < $eco(delay_stages)} {incr stage} {
      if {[get_property $pin slack_min] >= $eco(port_hold_margin) ||
          [get_property $pin slack_max] < $eco(port_hold_setup)} {
        break
      }
      set name port_hold_$added
      if {[catch {insert_buffer -buffer_cell [lindex $eco(delay_cells) 0] -load_pins [get_pins $pin_name] \
          -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name} buffer]} {
        break
      }
      [[block] findInst [get_full_name $buffer]] setDoNotTouch 1
      incr added
    }
  }
  return $added
}

# Cuts items {x y ...} in two at their widest empty band, along either axis, where that is wider
# than gap; otherwise returns them whole.
proc cut_at_band {items gap} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set best [list 0 0 {}]
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $items]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set width [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$width > [lindex $best 0]} {
        set best [list $width $i $sorted]
      }
    }
  }
  lassign $best width cut sorted
  if {$width <= $gap} {
    return [list $items]
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Gives the loads {x y pin} of a kept net a tree that follows their empty bands: each side of the
# widest band wider than gap gets a buffer at the middle of its loads, and each side is cut again
# below its buffer. A side of one load is left on the net. Returns the number of buffers.
proc split_kept_loads {items gap} {
  global eco kept_splits
  set parts [cut_at_band $items $gap]
  if {[llength $parts] == 1} {
    return 0
  }
  set added 0
  foreach part $parts {
    if {[llength $part] == 1} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 0}]] / double([llength $part])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / double([llength $part])}]
    set pins [get_pins [lmap item $part {lindex $item 2}]]
    set net [[block] findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
    # the kept net and kept loads (the next level of a tree) are out of reach while it goes in
    set held [list $net]
    foreach pin $pins {
      set load_inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[$load_inst isDoNotTouch]} {
        lappend held $load_inst
      }
    }
    foreach object $held {
      $object setDoNotTouch 0
    }
    set name kept_split_$kept_splits
    incr kept_splits
    set buffer [insert_buffer -buffer_cell $eco(kept_split_cell) -load_pins $pins \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name]
    foreach object $held {
      $object setDoNotTouch 1
    }
    set split_inst [[block] findInst [get_full_name $buffer]]
    $split_inst setDoNotTouch 1
    [[$split_inst findITerm Y] getNet] setDoNotTouch 1
    incr added
    incr added [split_kept_loads $part $gap]
  }
  return $added
}

# signal nets named in a router violation report
proc violation_nets {report} {
  set names [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $file
  set nets {}
  foreach name [dict keys $names] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      set net [[block] findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc repair_and_route {insts_before nets_before} {
  global eco flow route report_dir
  # Repair runs only where a check fails, because the sizer may otherwise resize cells all over
  # the block for area, and every net of a resized cell is routed again.
  repair_design
  if {[worst_slack -max] < $eco(setup_margin)} {
    repair_timing -setup -setup_margin $eco(setup_margin)
  }
  if {[worst_slack -min] < $eco(hold_margin)} {
    repair_timing -hold -hold_margin $eco(hold_margin)
    # hold buffers may take setup below its margin
    if {[worst_slack -max] < $eco(setup_margin)} {
      repair_timing -setup -setup_margin $eco(setup_margin)
    }
  }
  if {[info exists eco(port_hold_margin)]} {
    puts "eco: [port_hold_repair] delay buffers on input paths"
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

  # A few violations left are taken up with their nets and routed afresh, up to three times. A
  # layout with more nets in violations than eco(reroute_nets) gets one plain call more.
  for {set pass 1} {$violations > 0 && $pass <= 3} {incr pass} {
    set nets [violation_nets [file join $report_dir eco_drc.rpt]]
    if {[llength $nets] > $eco(reroute_nets)} {
      puts "eco: $violations violations after the first call, routing again"
      detailed_route {*}$route_options
      set violations [detailed_route_num_drvs]
      break
    }
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    incr touched [llength $nets]
    puts "eco: $violations violations, [llength $nets] of their nets routed afresh"
    detailed_route {*}$route_options
    set violations [detailed_route_num_drvs]
  }

  return [list $touched $violations]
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
set round 1

# edits by hand come first, then repair
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
}
# Kept buffers (port buffers and the planned test trees) are out of repair's reach. One whose
# loads see more than eco(kept_slew) ps at the slow corner takes a stronger buffer here, and where
# its loads lie on both sides of an empty band wider than eco(kept_gap) um, they get a tree of
# eco(kept_split_cell) that follows the bands (split_kept_loads).
# A stronger buffer loads the kept net that drives it, so the buffers are looked at again, up to
# three passes, until a pass mends none, and again in every later round on that round's
# extraction, since the nets of mended buffers are routed anew. In one pass before routing,
# scan_enable_1_25 of the top's scan enable tree, in the lane band, read its loads within the
# limit while two of them took the stronger buffer; its net, routed again, grew from 67 to 83 fF,
# and sign-off read 0.373 ns at its four loads in the link band, against 0.32 (signoff-top-17).
proc kept_buffers_over {} {
  global eco
  set over {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] || ![regexp {^BUFx(\d+)} $master -> drive]} {
      continue
    }
    # the clock trees' kept buffers (the slices' trimmed leaf buffers) are the tree's own
    if {[[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set output [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/Y]
    set worst 0
    set items {}
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
      set load_inst [[block] findInst [get_full_name [get_cells -of_objects $load]]]
      lappend items [list {*}[inst_centre $load_inst] [get_full_name $load]]
    }
    if {$worst > $eco(kept_slew)} {
      lappend over [list $inst $drive $worst $items]
    }
  }
  return $over
}

proc mend_kept_buffers {} {
  global eco
  set upsized {}
  if {![info exists eco(kept_slew)] || $eco(kept_slew) <= 0} {
    return $upsized
  }
  set kept_gap [expr {[info exists eco(kept_gap)] ? round($eco(kept_gap) * [[block] getDbUnitsPerMicron]) : 0}]
  set mended {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set mended_in_pass 0
    foreach entry [kept_buffers_over] {
      lassign $entry inst drive worst items
      if {[dict exists $mended [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set split 0
      if {$kept_gap > 0} {
        set split [split_kept_loads $items $kept_gap]
      }
      set stronger [expr {$drive >= 12 ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      $inst setDoNotTouch 1
      lappend upsized "[$inst getName] $master $stronger [format %.0f $worst][expr {$split ? ", $split buffers below it" : ""}] (pass $pass)"
      dict set mended [$inst getName] 1
      incr mended_in_pass
    }
    if {$mended_in_pass == 0} {
      break
    }
  }
  puts "eco: [llength $upsized] kept buffers upsized"
  foreach line $upsized {
    puts "eco: upsized $line"
  }
  return $upsized
}

set kept_splits 0
set upsized [mend_kept_buffers]

# Port registers against the mean clock arrival
# The tree is balanced on placement estimates, and the routes change its branches unevenly: on
# route-top-08 the west end of the top's tree (lanes 0 to 3, links 0 to 2, the crossing) came
# some 45 ps earlier against the rest than the estimate had it, and port registers lay from -56
# to +33 ps off the mean of the registers, where 5% of the period (47.6 ps) is allowed. The
# extraction read here gives these offsets within 7 ps of sign-off's. So a subtree whose port
# registers lie more than eco(port_skew) ps early at a corner gets buffers in front of it: the
# highest subtree that a delay brings within the limit, so that its registers move together and
# few paths between them change. Late registers are left, since only a later tree above them
# could help, and none is.
set balance_text ""
if {[info exists eco(port_skew)]} {
  lassign $eco(port_skew) skew_clock skew_limit
  set corners {SS FF}
  set port_pins [port_register_pins $skew_clock]
  set root [[[block] findBTerm [get_full_name [lindex [get_property [get_clocks $skew_clock] sources] 0]]] getNet]
  set inserted 0
  # a second pass sees the mean that the first one moved
  foreach pass {1 2} {
    set means [clock_means $skew_clock $corners]
    set offsets [pin_offsets $port_pins $means]
    if {$pass == 1} {
      append balance_text [format "port_registers %d\nport_offsets_before_ps %s\n" \
        [llength $port_pins] [range_text [lindex [offset_range $port_pins $offsets] 0]]]
    }
    set below [pins_below $root $port_pins]
    set total [lindex [dict get $below $root] 1]
    # from the root down: the highest subtree whose early port registers a delay can bring within
    # the limit without pushing its late ones past it takes the delay; others are split further
    set stack [clock_children $root]
    while {[llength $stack]} {
      lassign [lindex $stack end] input net
      set stack [lrange $stack 0 end-1]
      lassign [dict get $below $net] pins registers
      if {![llength $pins]} {
        continue
      }
      lassign [offset_range $pins $offsets] range
      set early 0
      set fits 1
      dict for {corner bounds} $range {
        lassign $bounds low high
        set early [expr {min($early, $low)}]
        if {$high - $low > 2 * $skew_limit} {
          set fits 0
        }
      }
      if {$early >= -$skew_limit} {
        continue
      }
      set chosen {}
      if {$fits} {
        lassign [delay_subtree $input $pins $offsets $means [expr {double($registers) / $total}] \
          clock_delay_${pass}_$inserted] chosen delay
      }
      if {[llength $chosen]} {
        incr inserted [llength $chosen]
        # the mean moves by the subtree's share of the delay
        dict for {corner moved} $delay {
          set shift [expr {$moved * $registers / double($total)}]
          dict set means $corner [expr {[dict get $means $corner] + $shift}]
          dict for {pin pin_offsets} $offsets {
            dict set offsets $pin $corner [expr {[dict get $pin_offsets $corner] - $shift}]
          }
        }
        set offsets [dict merge $offsets [pin_offsets $pins $means]]
        append balance_text [format "pass %d delay %d registers before %s by %s: %s -> %s\n" $pass [llength $pins] \
          [[$input getInst] getName] [join $chosen ", "] [range_text $range] \
          [range_text [lindex [offset_range $pins $offsets] 0]]]
        continue
      }
      set children [clock_children $net]
      if {![llength $children]} {
        append balance_text [format "pass %d left %s: %s\n" $pass [$net getName] [range_text $range]]
      }
      lappend stack {*}$children
    }
  }
  set means [clock_means $skew_clock $corners]
  set offsets [pin_offsets $port_pins $means]
  append balance_text [format "delay_buffers %d\nport_offsets_after_ps %s\n" $inserted \
    [range_text [lindex [offset_range $port_pins $offsets] 0]]]
  puts -nonewline $balance_text
}

stage_hook eco
lassign [repair_and_route $insts_before $nets_before] touched violations

# Each round repairs on parasitics in which the wires that it adds are still unknown, so a round
# whose routed result misses setup or hold is followed by another on the new extraction, up to
# eco(rounds) in all.
set rounds_text ""
for {set round 2} {$round <= $eco(rounds)} {incr round} {
  if {[catch {extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]} message]} {
    error "eco: extraction refused the layout after round [expr {$round - 1}] ($message)"
  }
  set round_spef [file join $build_dir 8_eco_round.spef]
  write_spef $round_spef
  foreach pass {1 2} {
    foreach corner {SS FF} {
      read_spef -corner $corner $round_spef
    }
    if {$pass == 1} {
      read_constraints
    }
  }
  set setup [slack_ns -max SS]
  set hold [slack_ns -min FF]
  set kept_over [expr {[info exists eco(kept_slew)] && $eco(kept_slew) > 0 ? [llength [kept_buffers_over]] : 0}]
  append rounds_text [format "round %d routed wns_ns %.3f hold_wns_ns %.3f kept_buffers_over %d\n" \
    [expr {$round - 1}] $setup $hold $kept_over]
  if {$setup >= 0 && $hold >= 0 && $kept_over == 0} {
    break
  }
  lassign [layout_state] insts_before nets_before
  global_route -start_incremental
  mend_kept_buffers
  lassign [repair_and_route $insts_before $nets_before] round_touched violations
  incr touched $round_touched
}
file delete -force [file join $build_dir 8_eco_round.spef]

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
  if {[info exists eco(kept_slew)] && $eco(kept_slew) > 0} {
    append text [format "kept_buffers_over %d\n" [llength [kept_buffers_over]]]
  }
  if {[info exists eco(port_skew)]} {
    set means [clock_means $skew_clock $corners]
    set port_pins [port_register_pins $skew_clock]
    append text [format "port_offsets_extracted_ps %s\n" \
      [range_text [lindex [offset_range $port_pins [pin_offsets $port_pins $means]] 0]]]
  }
  write_timing_report eco_timing.rpt
}
write_report eco.rpt "$balance_text$rounds_text$text"
puts -nonewline $text
