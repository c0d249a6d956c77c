source [file join [file dirname [info script]] defaults_back.tcl]
source [file join [file dirname [info script]] common.tcl]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|CKINV|INV)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(S?DF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# nets of a tree below its root, each {net inverted}; with gates, through clock gates too
proc tree_nets {root {gates 0}} {
  set found {}
  set seen [dict create]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend found $item
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || !([is_buffer $inst] || ($gates && [is_gate $inst]))} {
        continue
      }
      if {[is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set master [[$inst getMaster] getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $master]}]]
        }
      }
    }
  }
  return $found
}

# upright nets of a tree that clock registers directly, each {net register_pin x y}
proc register_leaves {root} {
  set leaves {}
  foreach item [tree_nets $root] {
    lassign $item net inverted
    set source [driver $net]
    if {$inverted || $source eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend leaves [list $net $iterm {*}[pin_centre $source]]
        break
      }
    }
  }
  return $leaves
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# clock arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# insertion delay that a block's timing view gives its clock pin at the given slew, read from
# the rising max_clock_tree_path table
proc clock_tree_path {lib pin slew} {
  set text [read_text $lib]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0 || ![regexp -start $start {max_clock_tree_path\s*;[^\}]*?cell_rise\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text \
      -> template values]} {
    error "cts: no clock tree path for $pin in $lib"
  }
  if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*?index_1\\s*\\(\\s*\"(\[^\"\]+)\"" $text -> slews]} {
    error "cts: no template $template in $lib"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  set last [expr {[llength $slews] - 1}]
  set index 0
  while {$index < $last - 1 && $slew > [lindex $slews [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $slews $index [expr {$index + 1}]] low high
  lassign [lrange $values $index [expr {$index + 1}]] low_value high_value
  return [expr {$low_value + ($high_value - $low_value) * ($slew - $low) / ($high - $low)}]
}

# late rising slew at a pin
proc pin_slew {pin corner} {
  with_output_to_variable text {report_slews -scene $corner $pin}
  if {![regexp {\^\s+[-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "cts: no slew at [get_full_name $pin]"
  }
  return $slew
}

proc block_view {master corner} {
  global flow platform_dir build_dir
  foreach macro $flow(macros) {
    lassign $macro cell lef libs
    if {$cell eq $master} {
      return [subst [dict get $libs [expr {[dict exists $libs $corner] ? $corner : "TT"}]]]
    }
  }
  error "cts: no timing view of $master"
}

open_stage 4_place {SS FF}
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set_signal_estimate
set_wire_rc -clock -layer $cts(wire_layer)

# memory clock pins
# The tree builder would give the memories a tree of their own, clocked well before their
# registers. They leave the clock net here and are hung on the register tree afterwards.
# Blocks stay on the net: the tree builder balances their pins with the insertion delay of their
# timing views.
set memories [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $cts(memories)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $cts(memory_clock_pins) && [$iterm getNet] ne "NULL"} {
      dict lappend memories $inst [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

stage_hook cts
set tree_buffers [clock_cells $cts(buffers)]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $cts(root_buffer) \
  -max_skew $cts(max_skew) -max_slew $cts(max_slew) -apply_ndr $cts(ndr)
set ::clock_tree_built 1

# The tree builder keeps its cells out of the fences, so the leaf buffers of fenced registers
# stood up to 43 um from their registers (route-top-08: the first merge stages, whose long leaf
# wires gave 68 ps of clock slew at the typical corner, against 4.5 um for the mean leaf). A leaf
# buffer more than cts(leaf_gap) um from the middle of its registers moves there, and joins the
# fence that it then stands in.
set moved_leaves 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach leaf [register_leaves [$bterm getNet]] {
      set net [lindex $leaf 0]
      set buffer [[driver $net] getInst]
      if {![is_buffer $buffer] || [$buffer isDoNotTouch]} {
        continue
      }
      set points {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
          lappend points [inst_centre [$iterm getInst]]
        }
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      lassign [inst_centre $buffer] bx by
      if {$cts(leaf_gap) > 0 && abs($bx - $x) + abs($by - $y) > [dbu $cts(leaf_gap)]} {
        set master [$buffer getMaster]
        $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
        incr moved_leaves
      }
    }
  }
}
puts "cts: $moved_leaves leaf buffers moved beside their registers"
if {$moved_leaves} {
  join_fences
  detailed_placement
}
estimate_parasitics -placement

# Each memory gets a buffer of its own beside its clock pins, fed from the parent of the nearest
# register leaf. On the leaf itself its two pins (50 fF) would make the leaf's registers late.
set memory_buffers {}
set index 0
dict for {inst pins} $memories {
  set root [[block] findNet [lindex $pins 0 1]]
  set points [lmap pin $pins {pin_centre [lindex $pin 0]}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  foreach leaf [register_leaves $root] {
    lassign $leaf net register leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf below [$root getName] for [$inst getName]"
  }
  lassign $best leaf register
  set leaf_buffer [[driver $leaf] getInst]

  set name memory_clock_$index
  set buffer [odb::dbInst_create [block] [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create [block] ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }

  # beside the pins, past the keep-out on the logic side of the column
  set core [[block] getCoreArea]
  set box [$inst getBBox]
  set gap [dbu $floorplan(macro_halo_x)]
  if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
    $buffer setLocation [expr {[$box xMax] + $gap}] [expr {round($y)}]
  } else {
    $buffer setLocation [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}] [expr {round($y)}]
  }
  $buffer setPlacementStatus PLACED
  lappend memory_buffers [list $inst $buffer [lindex $pins 0 0] $register]
  incr index
}

# blocks and the leaf buffer that the tree builder gave each one's clock pin
set block_buffers {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $cts(memories)} {
    continue
  }
  set iterm [$inst findITerm $cts(block_clock)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set source [driver [$iterm getNet]]
  if {$source eq "" || [llength [[$iterm getNet] getITerms]] != 2} {
    error "cts: [$inst getName]/$cts(block_clock) has no leaf buffer of its own"
  }
  lappend block_buffers [list $inst [$source getInst] $iterm]
}

# block clock pin plus the insertion delay at the pin's slew, against the mean register arrival,
# with the top's part scaled to its global routes
proc block_offset {inst pin corner mean} {
  global cts
  set pin [sta_pin $pin]
  set insertion [clock_tree_path [block_view [[$inst getMaster] getName] $corner] $cts(block_clock) \
    [pin_slew $pin $corner]]
  return [expr {$cts(route_latency_scale) * ([pin_arrival $pin $corner] - $mean) + $insertion}]
}

# A block's leaf buffer may also be fed from up to cts(block_feed_levels) tree nets further up,
# each the input net of the buffer that drives the one below.
proc feed_nets {buffer levels} {
  set nets [list [[$buffer findITerm A] getNet]]
  for {set level 0} {$level < $levels} {incr level} {
    set source [driver [lindex $nets end]]
    if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      break
    }
    lappend nets [[[$source getInst] findITerm A] getNet]
  }
  return $nets
}

proc feed_buffer {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}

# Each of these buffers takes the feed and size whose offset comes nearest zero: a memory's against
# its leaf's registers at the slow corner, a block's against the mean at both corners. Blocks are
# trimmed one at a time with the others as chosen, because a leaf buffer hung higher up loads the
# nets that the others share. The mean is taken once, since a leaf buffer barely moves it.
proc measure_sizes {buffer masters measure} {
  set scores {}
  foreach master $masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    lappend scores [list {*}[uplevel 1 $measure] $master [[$buffer findITerm A] getNet]]
  }
  return $scores
}

set hang_text ""
set sized [concat [lmap item $memory_buffers {lindex $item 1}] [lmap item $block_buffers {lindex $item 1}]]
if {[llength $sized]} {
  detailed_placement
  set choices [dict create]
  foreach item $memory_buffers {
    lassign $item inst buffer pin register
    dict set choices $buffer [measure_sizes $buffer $tree_buffers {
      set offset [expr {[pin_arrival [sta_pin $pin] SS] - [pin_arrival [sta_pin $register] SS]}]
      list [expr {abs($offset)}] [format "offset_ps %.1f" $offset]
    }]
  }
  if {[llength $block_buffers]} {
    set means [dict create]
    foreach corner {SS FF} {
      dict set means $corner [mean_clock_arrival $cts(block_clock) $corner]
    }
  }
  foreach item $block_buffers {
    lassign $item inst buffer pin
    set scores {}
    foreach net [feed_nets $buffer $cts(block_feed_levels)] {
      feed_buffer $buffer $net
      lappend scores {*}[measure_sizes $buffer $tree_buffers {
        set slow [block_offset $inst $pin SS [dict get $means SS]]
        set fast [block_offset $inst $pin FF [dict get $means FF]]
        list [expr {max(abs($slow), abs($fast))}] [format "offset_ps SS %.1f FF %.1f" $slow $fast]
      }]
    }
    lassign [lindex [lsort -real -index 0 $scores] 0] score offsets master feed
    $buffer swapMaster [[ord::get_db] findMaster $master]
    feed_buffer $buffer $feed
    dict set choices $buffer [list [list $score $offsets $master $feed]]
  }
  foreach item [concat $memory_buffers $block_buffers] {
    lassign $item inst buffer pin
    lassign [lindex [lsort -real -index 0 [dict get $choices $buffer]] 0] score offsets master feed
    $buffer swapMaster [[ord::get_db] findMaster $master]
    append hang_text [format "clock %s/%s by %s %s from %s %s\n" [$inst getName] [[$pin getMTerm] getName] \
      [$buffer getName] $master [$feed getName] $offsets]
  }
  puts -nonewline $hang_text

  # repair leaves these buffers as they are, so that the balance holds
  detailed_placement
  set_dont_touch [get_cells [lmap buffer $sized {$buffer getName}]]
  estimate_parasitics -placement
}

# A clock that reaches ten registers or fewer may be left with no tree, which sign-off takes as
# unbuilt, so it gets a buffer of its own.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    if {$registers > $cts(small_clock)} {
      error "cts: [get_name $clock] drives $registers registers without a tree"
    }
    set name [get_name $clock]_root
    insert_buffer -buffer_cell $cts(small_clock_buffer) -net [$net getName] -buffer_name $name -net_name $name
    puts "cts: [get_name $clock] reaches $registers registers and gets the buffer $name"
  }
}

# port budgets follow the tree
apply_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
stage_hook cts_repair
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
join_fences
detailed_placement
check_placement
estimate_parasitics -placement

# tree report
set text ""
append text $hang_text
set clock_list [split [string trim [read_text [file join $tech_dir clock_cells.txt]]] \n]
set foreign 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set sinks 0
    set cells [dict create]
    foreach item [tree_nets [$bterm getNet] 1] {
      foreach iterm [[lindex $item 0] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          dict incr cells [[$inst getMaster] getName]
        } elseif {![is_buffer $inst] && ![is_gate $inst]} {
          incr sinks
        }
      }
    }
    append text "clock [get_name $clock] sinks $sinks\n"
    foreach cell [lsort [dict keys $cells]] {
      set listed [expr {$cell in $clock_list}]
      if {!$listed} {
        incr foreign
      }
      append text [format "  %-26s %6d%s\n" $cell [dict get $cells $cell] [expr {$listed ? "" : "  not a clock cell"}]]
    }
  }
}
append text "cells_outside_clock_list $foreign\n"

# blocks: arrival at the clock pin plus the view's insertion delay, against the mean arrival
# at the level's own registers
set means [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $cts(memories)} {
    continue
  }
  foreach corner {SS FF} {
    set pin [get_pins [$inst getName]/$cts(block_clock)]
    set insertion [clock_tree_path [block_view [$master getName] $corner] $cts(block_clock) [pin_slew $pin $corner]]
    set arrival [pin_arrival $pin $corner]
    if {![dict exists $means $corner]} {
      dict set means $corner [mean_clock_arrival $cts(block_clock) $corner]
    }
    set mean [dict get $means $corner]
    set offset [expr {$arrival + $insertion - $mean}]
    set routed [expr {$cts(route_latency_scale) * ($arrival - $mean) + $insertion}]
    append text [format "block %s %s arrival_ps %.1f insertion_ps %.1f registers_ps %.1f offset_ps %.1f routed_offset_ps %.1f%s\n" \
      [$inst getName] $corner $arrival $insertion $mean $offset $routed \
      [expr {abs($routed) > $cts(block_tolerance) ? "  beyond tolerance" : ""}]]
  }
}

foreach command {
  {report_clock_latency -digits 1}
  {report_clock_skew -setup -digits 1}
  {report_clock_skew -hold -digits 1}
} {
  with_output_to_variable output {uplevel #0 $command}
  append text "$output\n"
}
write_report cts.rpt $text
write_timing_report cts_timing.rpt

save_stage 5_cts
