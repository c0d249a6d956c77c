proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "no cell $name in the libraries"
  }
  return $master
}

# plain flop to its scan twin; DFFHQx4 has Q, its twin only QN, so it takes an inverter behind
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return [list SDF${edge}x${drive}_$suffix 0]
  }
  if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_\w+)$} $master_name -> edge suffix]} {
    return [list SDF${edge}x4_$suffix 1]
  }
  return {}
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

proc swap_scan_flops {} {
  global scan
  set block [block]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    lassign $twin twin_name needs_inverter
    set name [$inst getName]
    set region [$inst getRegion]
    set data [iterm_net $inst D]
    set clock [iterm_net $inst CLK]
    if {$needs_inverter} {
      set output [iterm_net $inst Q]
    } else {
      set output [iterm_net $inst QN]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [find_master $twin_name] $name]
    if {$region ne "NULL"} {
      $region addInst $flop
    }
    connect_pin $flop D $data
    connect_pin $flop CLK $clock
    if {$needs_inverter} {
      set inverted_net [odb::dbNet_create $block ${name}_inverted]
      set inverter [odb::dbInst_create $block [find_master $scan(inverter)] ${name}_output]
      if {$region ne "NULL"} {
        $region addInst $inverter
      }
      connect_pin $flop QN $inverted_net
      connect_pin $inverter A $inverted_net
      connect_pin $inverter Y $output
      incr inverted
    } else {
      connect_pin $flop QN $output
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $inverted of them with an output inverter"
  return $swapped
}

# follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
      set net [iterm_net $inst A]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [iterm_net $inst A]
    } elseif {[regexp {^ICG} $master]} {
      set net [iterm_net $inst CLK]
    } else {
      break
    }
  }
  return [list unknown 0]
}

# split items {x y payload} into groups of near-equal size by cutting the longer side
proc bisect {items groups} {
  if {$groups <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set left_groups [expr {$groups / 2}]
  set cut [expr {int(round([llength $sorted] * double($left_groups) / $groups))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $left_groups] \
                 [bisect [lrange $sorted $cut end] [expr {$groups - $left_groups}]]]
}

# serpentine order: rows of stripe height, alternating direction
proc snake_order {items stripe} {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {[lindex $item 1] / $stripe}] $item
  }
  set order {}
  set reverse 0
  foreach row [lsort -integer [dict keys $rows]] {
    set cells [lsort -integer -index 0 [dict get $rows $row]]
    if {$reverse} {
      set cells [lreverse $cells]
    }
    lappend order {*}$cells
    set reverse [expr {!$reverse}]
  }
  return $order
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# drive an output port from a net; the ties and buffers that held it low go once nothing reads them
proc drive_port {name net} {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]

  # a port buffer stays, and the chain's end takes the place of the tie at its input
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $net
        if {$tie ne "NULL"} {
          remove_unread $tie
        }
        return
      }
    }
  }

  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    remove_unread $old
  }
}

proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver ne "" && ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

# at least one chain a clock, each further chain to the clock with the longest chains
proc chain_share {counts total} {
  set shares [dict create]
  set left $total
  dict for {clock count} $counts {
    dict set shares $clock 1
    incr left -1
  }
  while {$left > 0} {
    set best ""
    dict for {clock count} $counts {
      set load [expr {double($count) / [dict get $shares $clock]}]
      if {$best eq "" || $load > $best_load} {
        set best $clock
        set best_load $load
      }
    }
    dict incr shares $best
    incr left -1
  }
  return $shares
}

proc stitch_scan_chains {} {
  global scan report_dir
  set block [block]
  set stripe [dbu $scan(stripe)]

  # flops by clock
  set by_clock [dict create]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    if {$clock eq "unknown"} {
      error "scan: no clock port found for [$inst getName]"
    }
    set falling [expr {[string match SDFL* [[$inst getMaster] getName]] != $inverted}]
    lassign [inst_centre $inst] x y
    dict lappend by_clock $clock [list $x $y $inst $falling]
    dict incr counts $clock
  }
  set shares [chain_share $counts $scan(chains)]

  # chains by place, falling-edge flops first
  set chains {}
  foreach clock [lsort [dict keys $by_clock]] {
    foreach group [bisect [dict get $by_clock $clock] [dict get $shares $clock]] {
      set falling [lsearch -all -inline -index 3 $group 1]
      set rising [lsearch -all -inline -index 3 $group 0]
      set order [concat [snake_order $falling $stripe] [snake_order $rising $stripe]]
      lappend chains [list $clock [lmap item $order {list [lindex $item 2] [lindex $item 3]}]]
    }
  }

  set enable [port_net $scan(enable_port)]
  set lockups 0
  set text ""
  set index 0
  foreach chain $chains {
    lassign $chain clock members

    # a synchronizer's first stage never ends a chain
    set last [expr {[llength $members] - 1}]
    set step $last
    while {$step > 0 && [regexp $scan(sync_first_stage) [[lindex $members $step 0] getName]]} {
      incr step -1
    }
    if {$step != $last} {
      set member [lindex $members $step]
      set members [concat [lreplace $members $step $step] [list $member]]
    }

    set previous [port_net [format $scan(in_port) $index]]
    set previous_falling -1
    set names {}
    foreach member $members {
      lassign $member inst falling
      if {$previous_falling == 1 && $falling == 0} {
        set lockup [odb::dbInst_create $block [find_master $scan(lockup)] scan_lockup_$index]
        set lockup_net [odb::dbNet_create $block scan_lockup_${index}_out]
        connect_pin $lockup D $previous
        connect_pin $lockup CLK [iterm_net $inst CLK]
        connect_pin $lockup Q $lockup_net
        $lockup setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
        $lockup setPlacementStatus PLACED
        set previous $lockup_net
        lappend names [$lockup getName]
        incr lockups
      }
      connect_pin $inst SI $previous
      connect_pin $inst SE $enable
      set previous [iterm_net $inst QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        connect_pin $inst QN $previous
      }
      set previous_falling $falling
      lappend names [$inst getName]
    }
    drive_port [format $scan(out_port) $index] $previous
    append text "chain $index clock $clock length [llength $members]\n"
    foreach name $names {
      append text "  $name\n"
    }
    incr index
  }
  write_report scan_chains.txt $text
  puts "scan: [llength $chains] chains, $lockups lockup latches"
  return $chains
}

# buffer tree on the scan enable: leaves of scan(leaf_fanout) pins, then levels of scan(tree_fanout)
proc buffer_scan_enable {} {
  global scan
  set block [block]
  set net [port_net $scan(enable_port)]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_centre [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set fanout $scan(leaf_fanout)
  set level 0
  set kept {}
  while {[llength $loads] > $scan(tree_fanout) && $level < $scan(enable_levels)} {
    set groups [bisect $loads [expr {([llength $loads] + $fanout - 1) / $fanout}]]
    set drivers {}
    set count 0
    foreach group $groups {
      set name scan_enable_${level}_$count
      set buffer [odb::dbInst_create $block [find_master $scan(buffer)] $name]
      set branch [odb::dbNet_create $block ${name}_out]
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $branch
      }
      connect_pin $buffer Y $branch
      connect_pin $buffer A $net
      lappend kept $buffer $branch
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [list $x $y [$buffer findITerm A]]
      incr count
    }
    puts "scan: enable tree level $level has $count buffers"
    set loads $drivers
    set fanout $scan(tree_fanout)
    incr level
  }
  if {$scan(keep_enable_tree)} {
    lappend ::kept_from_repair {*}$kept
  }
}

# An input port whose net reaches more than one buffer gets a buffer of its own, since sign-off
# asks for one at every port that switches. buffer_ports leaves out the inputs under case
# analysis and those that the scan chains take up after it.
proc buffer_bare_inputs {} {
  global scan
  set block [block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [$net getITerms]
    set clock 0
    foreach iterm $loads {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock || [llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    regsub -all {[][]} [$bterm getName] _ name
    set buffer [odb::dbInst_create $block [find_master $scan(buffer)] ${name}_port_buffer]
    set output [odb::dbNet_create $block ${name}_port_buffer_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    connect_pin $buffer A $net
    connect_pin $buffer Y $output
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "buffer_bare_inputs: $added input ports buffered"
}

# Repair may resize, rebuild or remove a port's buffer, or put an inverter pair in front of it,
# so every port buffer and the net between it and its port are kept from repair, as are the
# scan enable tree's buffers and nets once the port buffers are in.
set kept_from_repair {}
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[block] getBTerms] {
    set buffer [port_buffer $bterm]
    if {$buffer ni {skip missing}} {
      $buffer setDoNotTouch 1
      [$bterm getNet] setDoNotTouch 1
      incr kept
    }
  }
  foreach object $::kept_from_repair {
    $object setDoNotTouch 1
  }
  puts "keep_port_buffers: $kept port buffers kept from repair"
}

# A test input with few, scattered loads gets a repeater tree planned from its port, because
# its net is under case analysis and repair never buffers it. A minimum spanning tree from the
# port joins the loads, a buffer stands at the port and at each load that feeds others, and
# repeaters cut every edge into runs of at most scan(spine_span) um.
proc buffer_spine {port_name} {
  global scan
  set block [block]
  set net [port_net $port_name]
  set box [[$block findBTerm $port_name] getBBox]
  set points [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set loads [list NULL]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
      lappend loads $iterm
    }
  }
  set count [llength $points]
  if {$count == 1} {
    return
  }

  # spanning tree, grown from the port
  set parent [lrepeat $count -1]
  set distance [lrepeat $count -1]
  set joined [lrepeat $count 0]
  set order {}
  lset distance 0 0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set node 0} {$node < $count} {incr node} {
      if {![lindex $joined $node] && [lindex $distance $node] >= 0 &&
          ($next < 0 || [lindex $distance $node] < [lindex $distance $next])} {
        set next $node
      }
    }
    lset joined $next 1
    lappend order $next
    lassign [lindex $points $next] x0 y0
    for {set node 0} {$node < $count} {incr node} {
      if {[lindex $joined $node]} {
        continue
      }
      lassign [lindex $points $node] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {[lindex $distance $node] < 0 || $length < [lindex $distance $node]} {
        lset distance $node $length
        lset parent $node $next
      }
    }
  }
  set feeds [lrepeat $count 0]
  foreach node [lrange $order 1 end] {
    lset feeds [lindex $parent $node] 1
  }

  foreach iterm [lrange $loads 1 end] {
    $iterm disconnect
  }
  set master [find_master $scan(spine_buffer)]
  set span [dbu $scan(spine_span)]
  set buffers 0
  set outputs [lrepeat $count NULL]
  foreach node $order {
    if {$node == 0} {
      set source $net
    } else {
      # repeaters along an L from the parent, first across, then up or down
      set source [lindex $outputs [lindex $parent $node]]
      lassign [lindex $points [lindex $parent $node]] x0 y0
      lassign [lindex $points $node] x1 y1
      set across [expr {abs($x1 - $x0)}]
      set length [expr {$across + abs($y1 - $y0)}]
      set hops [expr {($length + $span - 1) / $span}]
      for {set hop 1} {$hop < $hops} {incr hop} {
        set along [expr {$length * $hop / $hops}]
        if {$along <= $across} {
          set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
          set y $y0
        } else {
          set x $x1
          set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $across)}]
        }
        set source [spine_buffer $master ${port_name}_tree_$buffers $source $x $y]
        incr buffers
      }
    }
    if {$node == 0 || [lindex $feeds $node]} {
      lassign [lindex $points $node] x y
      set source [spine_buffer $master ${port_name}_tree_$buffers $source $x $y]
      incr buffers
    }
    if {$node > 0} {
      [lindex $loads $node] connect $source
    }
    lset outputs $node $source
  }
  puts "scan: $port_name tree of $buffers buffers for [expr {$count - 1}] loads"
}

proc spine_buffer {master name input x y} {
  set buffer [odb::dbInst_create [block] $master $name]
  set output [odb::dbNet_create [block] ${name}_out]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output
}
