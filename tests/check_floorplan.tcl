set root [file normalize [file join [file dirname [info script]] ..]]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
if {[info exists ::env(CHECK_DEF)]} {
  set placed_def $::env(CHECK_DEF)
} else {
  set placed_def [file join $build_dir 4_place.def]
}
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
  set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
} else {
  set floorplan_def [file join $build_dir 2_floorplan.def]
}

source [file join $root flow scripts defaults.tcl]
# the level's settings, then those of its configuration
if {[info exists ::env(FLOW_CONFIGS)] && [llength $::env(FLOW_CONFIGS)]} {
  foreach config $::env(FLOW_CONFIGS) {
    source [file join $root $config]
  }
} else {
  source [file join $root flow $design.tcl]
}

# targets of the specification
set target(utilization) 0.62
set target(chains) 8
set target(top_layer,mou_slice) M5
set target(top_layer,mou_top) M7
set target(power_layers,mou_top) {M8 M9}
set target(channel) 12.0
set target(notch_share) 0.25
set target(slices) 6

# A miss passes only where signoff/pending has a row floorplan/LEVEL/KEY with its reason.
proc listed {key} {
  global root design
  set file [file join $root signoff pending]
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set rows [read $channel]
  close $channel
  return [regexp -line "^floorplan/[config_name]/$key\\s" $rows]
}

proc config_name {} {
  global design
  if {[info exists ::env(CONFIG_NAME)]} {
    return $::env(CONFIG_NAME)
  }
  return $design
}

set failures 0
proc expect {name condition detail {key ""}} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $name"
  } elseif {$key ne "" && [listed $key]} {
    puts "PENDING  $name: $detail (signoff/pending floorplan/[config_name]/$key)"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-3 && $bx1 < $ax2 - 1e-3 && $ay1 < $by2 - 1e-3 && $by1 < $ay2 - 1e-3}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc read_design {def} {
  global flow platform_dir build_dir
  read_lef [file join $platform_dir lef $flow(tech_lef)]
  foreach vt $flow(vt_lefs) {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $flow(macros) {
    read_lef [subst [lindex $macro 1]]
  }
  read_def $def
  return [ord::get_db_block]
}

# the die outline as written, which may be a polygon
proc die_points {def} {
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[string match "DIEAREA*" $line]} {
      close $channel
      set points {}
      foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
        lappend points [list [microns $x] [microns $y]]
      }
      return $points
    }
  }
  close $channel
  return {}
}

# pin of a port: layer, centre and the edge of the bounding box that it lies on
proc port_place {bterm die} {
  lassign $die x1 y1 x2 y2
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_centre $box] x y
      set layer [[$box getTechLayer] getName]
      set edge inner
      if {abs($y - $y2) < 0.5} {
        set edge north
      } elseif {abs($y - $y1) < 0.5} {
        set edge south
      } elseif {abs($x - $x1) < 0.5} {
        set edge west
      } elseif {abs($x - $x2) < 0.5} {
        set edge east
      }
      return [list $layer $x $y $edge]
    }
  }
  return {}
}

proc lane_of {name fields} {
  if {![regexp {^(\w+)\[(\d+)\]$} [plain_name $name] -> port bit]} {
    return ""
  }
  foreach {field width} $fields {
    if {$field eq $port} {
      return [expr {$bit / $width}]
    }
  }
  return ""
}

proc is_ascending {values} {
  set previous -1e9
  foreach value $values {
    if {$value < $previous} {
      return 0
    }
    set previous $value
  }
  return 1
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[regexp {^ICG} $master]} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    set net $next
  }
  return unknown
}

# what a chain net reaches through the buffers and inverters that repair put on it: the next scan
# flop or lockup latch, or the scan output port
proc chain_step {net out_port} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$out_port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        return [list port ""]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF} $master] && $pin eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^DLL} $master] && $pin eq "D"} {
          return [list latch $inst]
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return [list none ""]
}

proc trace_chain {block index} {
  global scan
  set out_port [format $scan(out_port) $index]
  set in_port [$block findBTerm [format $scan(in_port) $index]]
  if {$in_port eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
    return {}
  }
  set net [$in_port getNet]
  set flops {}
  while {$net ne "NULL"} {
    lassign [chain_step $net $out_port] kind inst
    switch $kind {
      port {
        return $flops
      }
      flop {
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        set net [[$inst findITerm Q] getNet]
      }
      default {
        return {}
      }
    }
  }
  return {}
}

proc check_chains {block} {
  global scan target
  set total 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      incr total
    }
  }
  set chained 0
  set mixed {}
  set ending {}
  for {set index 0} {$index < $scan(chains)} {incr index} {
    set flops [trace_chain $block $index]
    expect "scan chain $index reaches its output" {[llength $flops] > 0} "no path from the scan input"
    set clocks [lsort -unique [lmap flop $flops {clock_port [$flop findITerm CLK]}]]
    if {[llength $clocks] != 1} {
      lappend mixed "$index: $clocks"
    }
    if {[llength $flops] && [regexp $scan(sync_first_stage) [[lindex $flops end] getName]]} {
      lappend ending $index
    }
    incr chained [llength $flops]
  }
  expect "scan chains per level" {$scan(chains) == $target(chains)} "$scan(chains) set, $target(chains) required"
  expect "every scan flop on a chain" {$chained == $total && $total > 0} "$chained of $total scan flops chained"
  expect "each chain on one clock" {[llength $mixed] == 0} $mixed
  expect "no chain ends on a synchronizer's first stage" {[llength $ending] == 0} "chains $ending"

  set enable [[$block findBTerm $scan(enable_port)] getNet]
  set loads 0
  foreach iterm [expr {$enable eq "NULL" ? {} : [$enable getITerms]}] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  expect "scan enable buffered as a tree" {$loads <= $scan(tree_fanout)} "the port drives $loads pins"
}

proc check_layers {block top_layer} {
  set top [layer_number $top_layer]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  expect "signal pins at or below $top_layer" {[llength $high] == 0} "[llength $high] pins, such as [lindex $high 0]"
  set wired {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
          continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $top} {
          lappend wired [$net getName]
          break
        }
      }
    }
  }
  expect "signal wires at or below $top_layer" {[llength $wired] == 0} "[llength $wired] nets, such as [lindex $wired 0]"
}

proc supply_layers {block} {
  set layers {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  return [lsort -unique $layers]
}

# cells of the floorplan as written, over the core of the placed design; taps are left out
proc starting_utilization {def block} {
  set area 0.0
  set channel [open $def]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*- \S+ (\S+)} $line -> name]} {
      set master [[ord::get_db] findMaster $name]
      if {$master ne "NULL" && [$master getType] ne "CORE_WELLTAP"} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
  }
  close $channel
  set core [$block getCoreArea]
  return [expr {$area / ([microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]])}]
}

proc check_slice {placed_def floorplan_def} {
  global floorplan pdn flow target design
  set block [read_design $placed_def]
  set utilization [starting_utilization $floorplan_def $block]

  expect "starting utilization setting" {$floorplan(utilization) == $target(utilization)} $floorplan(utilization)
  expect "starting utilization [format %.3f $utilization]" {abs($utilization - $target(utilization)) <= 0.005} \
    "target $target(utilization)" starting_utilization

  # memory columns flush with the core's side edges, pins toward the logic
  set core [$block getCoreArea]
  set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  set middle [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2}]
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan(memory_master)} {
      lappend memories $inst
    }
  }
  expect "six memories" {[llength $memories] == 6} "[llength $memories] found"
  set column_top 0.0
  foreach inst $memories {
    set name [plain_name [$inst getName]]
    lassign [inst_box $inst] x1 y1 x2 y2
    set column_top [expr {max($column_top, $y2)}]
    set west [expr {abs($x1 - [lindex $core_box 0]) < 0.1}]
    set east [expr {abs($x2 - [lindex $core_box 2]) < 0.1}]
    expect "$name flush with a side of the core" {$west || $east} "at x $x1 to $x2"
    if {[regexp {link\[(\d)\]} $name -> link]} {
      expect "$name in the column of link $link" {($link == 0 && $west) || ($link == 1 && $east)} "at x $x1"
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pins [lindex [box_centre [$iterm getBBox]] 0]
      }
    }
    set pin_x [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    set centre_x [expr {($x1 + $x2) / 2}]
    expect "$name pins face the logic" {($pin_x - $centre_x) * ($middle - $centre_x) > 0} \
      "orientation [$inst getOrient]"
  }
  foreach inst $memories {
    set name [plain_name [$inst getName]]
    if {[string match *u_return_buffer* $name]} {
      lassign [inst_box $inst] x1 y1
      foreach other $memories {
        if {[string match *u_request_queue* [$other getName]] && abs([lindex [inst_box $other] 0] - $x1) < 0.1} {
          expect "$name above the request queue of its column" {[lindex [inst_box $other] 1] < $y1} \
            "[plain_name [$other getName]] is higher"
        }
      }
    }
  }

  # keep-outs: no cell and no row within the halo of a memory
  set blocked 0
  set rows 0
  set halos {}
  foreach inst $memories {
    lassign [inst_box $inst] x1 y1 x2 y2
    lappend halos [list [expr {$x1 - $floorplan(macro_halo_x) + 0.01}] [expr {$y1 - $floorplan(macro_halo_y) + 0.01}] \
      [expr {$x2 + $floorplan(macro_halo_x) - 0.01}] [expr {$y2 + $floorplan(macro_halo_y) - 0.01}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach halo $halos {
      if {[overlaps [inst_box $inst] $halo]} {
        incr blocked
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach halo $halos {
      if {[overlaps $row_box $halo]} {
        incr rows
      }
    }
  }
  expect "no cell within a memory's keep-out" {$blocked == 0} "$blocked cells"
  expect "no row within a memory's keep-out" {$rows == 0} "$rows rows"

  # pin sides
  set die [$block getDieArea]
  set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  set wrong {}
  set lanes {}
  set links {}
  set low {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain_name [$bterm getName]]
    lassign [port_place $bterm $die_box] layer x y edge
    if {[string match lane_* $name]} {
      set expected north
      lappend lanes [list $x [lane_of $name $floorplan(lane_fields)]]
    } elseif {[string match link_* $name]} {
      set expected south
      lappend links [list $x [lane_of $name $floorplan(link_fields)]]
    } else {
      set expected {west east}
      if {$y < $column_top} {
        lappend low $name
      }
    }
    if {$edge ni $expected} {
      lappend wrong "$name on $edge"
    }
  }
  expect "pins on their edges" {[llength $wrong] == 0} "[llength $wrong] pins, such as [lindex $wrong 0]"
  expect "side pins above the memory columns" {[llength $low] == 0} "[llength $low] pins, such as [lindex $low 0]"
  expect "lane pins in lane order" {[is_ascending [lmap pin [lsort -real -index 0 $lanes] {lindex $pin 1}]]} ""
  expect "link pins in link order" {[is_ascending [lmap pin [lsort -real -index 0 $links] {lindex $pin 1}]]} ""

  # routing layers
  expect "signal layers end on $target(top_layer,$design)" \
    {[lindex [split $flow(signal_layers) -] 1] eq $target(top_layer,$design)} $flow(signal_layers)
  set supply [supply_layers $block]
  expect "power grid ends on $target(top_layer,$design)" \
    {[llength $supply] && [tcl::mathfunc::max {*}[lmap layer $supply {layer_number $layer}]] <= [layer_number $target(top_layer,$design)]} \
    "layers: $supply"
  check_layers $block $target(top_layer,$design)
  check_chains $block
}

proc check_top {placed_def} {
  global floorplan flow target design
  set block [read_design $placed_def]
  set points [die_points $placed_def]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  # outline: an L with its notch at the north-east corner
  expect "outline is an L" {[llength $points] == 6} "[llength $points] corners"
  set notch_x ""
  set notch_y ""
  foreach point $points {
    lassign $point x y
    if {$x > 0 && $x < $width - 1e-3 && $y > 0 && $y < $height - 1e-3} {
      set notch_x $x
      set notch_y $y
    }
  }
  expect "notch at the north-east corner" {$notch_x ne ""} "no inner corner"
  if {$notch_x eq ""} {
    return
  }
  set share [expr {($width - $notch_x) * ($height - $notch_y) / ($width * $height)}]
  expect "notch share [format %.3f $share]" {abs($share - $target(notch_share)) <= 0.01} "target $target(notch_share)"

  # slices in one row along the south edge, in lane order, with plain channels
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan(slice_master)} {
      regexp {(\d+)$} [$inst getName] -> index
      lappend slices [list $index $inst]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  expect "six slices" {[llength $slices] == $target(slices)} "[llength $slices] found"
  set row_y [lindex [inst_box [lindex $slices 0 1]] 1]
  set previous ""
  set channels {}
  foreach slice $slices {
    lassign $slice index inst
    lassign [inst_box $inst] x1 y1 x2 y2
    expect "slice $index in the row" {abs($y1 - $row_y) < 1e-3} "at y $y1"
    expect "slice $index [expr {$index ? {under the notch} : {in the west arm}}]" \
      {($index == 0) == ($x2 <= $notch_x)} "at x $x1"
    if {$previous ne ""} {
      set channel [expr {$x1 - $previous}]
      lappend channels $channel
      expect "channel west of slice $index is [format %.2f $channel] um" {$channel > 0 && $channel <= $target(channel)} \
        "limit $target(channel)"
    }
    set previous $x2
    set slice_box($index) [list $x1 $y1 $x2 $y2]
  }
  set slice_top [lindex $slice_box(0) 3]

  set crowded 0
  foreach index [lrange [array names slice_box] 0 end] {
    lassign $slice_box($index) x1 y1 x2 y2
    if {$index > 0} {
      lassign $slice_box([expr {$index - 1}]) - - west_x2 -
      set channel_box [list $west_x2 $y1 $x1 $y2]
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlaps [inst_box $inst] $channel_box]} {
          incr crowded
        }
      }
    }
  }
  expect "channels hold no cells" {$crowded == 0} "$crowded cells"

  # pins: lanes around the notch in lane order, links under their slices, the rest on the west
  set die_box [list 0 0 $width $height]
  set misplaced {}
  set walk {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain_name [$bterm getName]]
    lassign [port_place $bterm $die_box] layer x y edge
    if {[string match lane_* $name]} {
      set lane [lane_of $name $floorplan(lane_fields)]
      if {$lane < 2} {
        set good [expr {$edge eq "north" && $x <= $notch_x}]
        set distance $x
      } elseif {$lane < $floorplan(west_lanes)} {
        set good [expr {abs($x - $notch_x) < 0.5 && $y >= $notch_y}]
        set distance [expr {$notch_x + $height - $y}]
      } else {
        set good [expr {abs($y - $notch_y) < 0.5 && $x >= $notch_x}]
        set distance [expr {$notch_x + $height - $notch_y + $x}]
      }
      lappend walk [list $distance $lane]
    } elseif {[string match link_* $name]} {
      set link [lane_of $name $floorplan(link_fields)]
      lassign $slice_box([expr {$link / 2}]) x1 - x2 -
      set good [expr {$edge eq "south" && $x >= $x1 && $x <= $x2}]
    } else {
      set good [expr {$edge eq "west"}]
    }
    if {!$good} {
      lappend misplaced "$name at [format {%.2f %.2f} $x $y]"
    }
  }
  expect "pins on their edges" {[llength $misplaced] == 0} "[llength $misplaced] pins, such as [lindex $misplaced 0]"
  expect "lane pins in lane order around the notch" {[is_ascending [lmap pin [lsort -real -index 0 $walk] {lindex $pin 1}]]} ""

  # bands: edge registers below and above the slice row; legalization may leave one in a hundred
  # just outside its band
  set astray {}
  set banded 0
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [inst_box $inst] x1 y1 x2 y2
    if {[regexp "$floorplan(band,link)|$floorplan(band,lane)|$floorplan(band,west)" $name]} {
      incr banded
    }
    if {[regexp $floorplan(band,link) $name] && $y2 > $row_y} {
      lappend astray $name
    } elseif {[regexp {^g_lane\[(\d+)\]} $name -> lane] && $lane >= $floorplan(west_lanes) \
        && ($y1 < $slice_top || $y2 > $notch_y || $x1 < $notch_x)} {
      lappend astray $name
    } elseif {[regexp $floorplan(band,west) $name] && $x2 > $notch_x} {
      lappend astray $name
    }
  }
  expect "edge registers in their bands" {[llength $astray] <= 0.01 * $banded} \
    "[llength $astray] of $banded registers out, such as [lindex $astray 0]"

  # routing layers: signals up to M7, M8 and M9 for power alone
  expect "signal layers end on $target(top_layer,$design)" \
    {[lindex [split $flow(signal_layers) -] 1] eq $target(top_layer,$design)} $flow(signal_layers)
  set supply [supply_layers $block]
  foreach layer $target(power_layers,$design) {
    expect "power grid on $layer" {$layer in $supply} $supply
  }
  check_layers $block $target(top_layer,$design)
  check_chains $block
}

foreach def [list $placed_def $floorplan_def] {
  if {![file exists $def]} {
    puts "FAIL  no layout to check: $def"
    exit 1
  }
}
if {$design eq "mou_slice"} {
  check_slice $placed_def $floorplan_def
} else {
  check_top $placed_def
}
if {$failures} {
  puts "check_floorplan $design: $failures failed"
  exit 1
}
puts "check_floorplan $design: passed"
