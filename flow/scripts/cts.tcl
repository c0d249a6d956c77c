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

# insertion delay that a block's timing view gives its clock pin
proc clock_tree_path {lib pin} {
  set text [read_text $lib]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0 || ![regexp -start $start {max_clock_tree_path\s*;[^\}]*?values\s*\(\s*"([-0-9.eE]+)} $text -> value]} {
    error "cts: no clock tree path for $pin in $lib"
  }
  return $value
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
set_wire_rc -clock -layer $cts(wire_layer)

# memory clock pins
# The tree builder would give the memories a tree of their own, clocked well before the
# registers. They leave the clock net here and are hung on the register tree afterwards.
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
  -max_skew $cts(max_skew) -max_slew $cts(max_slew)

# Each memory gets a buffer of its own beside its clock pins, fed from the parent of the nearest
# register leaf. On the leaf itself its two pins (50 fF) would make the leaf's registers late.
set hangs {}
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
  set parent [[$leaf_buffer findITerm A] getNet]

  set name memory_clock_$index
  set buffer [odb::dbInst_create [block] [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create [block] ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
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
  lappend hangs [list $inst $buffer [lindex $pins 0 0] $register $leaf]
  incr index
}

# the buffer whose arrival at the memory comes nearest its leaf's registers, at the slow corner
if {[llength $hangs]} {
  set offsets [dict create]
  foreach master $tree_buffers {
    foreach hang $hangs {
      [lindex $hang 1] swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    foreach hang $hangs {
      lassign $hang inst buffer pin register
      set offset [expr {[pin_arrival [sta_pin $pin] SS] - [pin_arrival [sta_pin $register] SS]}]
      dict lappend offsets $buffer [list [expr {abs($offset)}] $master $offset]
    }
  }
  set hang_text ""
  foreach hang $hangs {
    lassign $hang inst buffer pin register leaf
    lassign [lindex [lsort -real -index 0 [dict get $offsets $buffer]] 0] size master offset
    $buffer swapMaster [[ord::get_db] findMaster $master]
    append hang_text [format "memory %s leaf %s buffer %s %s offset_ps %.1f\n" \
      [$inst getName] [$leaf getName] [$buffer getName] $master $offset]
  }
  puts -nonewline $hang_text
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
set ::clock_tree_built 1
apply_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
stage_hook cts_repair
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement
estimate_parasitics -placement

# tree report
set text ""
if {[llength $hangs]} {
  append text $hang_text
}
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
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $cts(memories)} {
    continue
  }
  foreach corner {SS FF} {
    set insertion [clock_tree_path [block_view [$master getName] $corner] $cts(block_clock)]
    set arrival [pin_arrival [get_pins [$inst getName]/$cts(block_clock)] $corner]
    set mean [mean_clock_arrival $cts(block_clock) $corner]
    set offset [expr {$arrival + $insertion - $mean}]
    append text [format "block %s %s arrival_ps %.1f insertion_ps %.1f registers_ps %.1f offset_ps %.1f%s\n" \
      [$inst getName] $corner $arrival $insertion $mean $offset \
      [expr {abs($offset) > $cts(block_tolerance) ? "  beyond tolerance" : ""}]]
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
