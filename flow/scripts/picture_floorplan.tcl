source [file join [file dirname [info script]] common.tcl]

# colours of the gui's highlight groups 0 to 7, for the legend
set group_colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}

# Cells are coloured by instance name, the first match winning. Bands are the runs of rows that
# clear every macro, named from south to north. The margins (west, south, east, north, in um)
# hold the labels.
set groups(mou_slice) {
  {ingress {^u_ingress\.}}
  {"order table" {^u_order_table\.}}
  {"request queue" {^u_request_queue\.}}
  {"return buffer" {^u_return_buffer\.}}
  {"link ports" {^g_link\[}}
}
set bands(mou_slice) {}
set margins(mou_slice) {42 16 42 10}

if {$design eq "mou_top"} {
  set west_lanes {}
  for {set lane 0} {$lane < $floorplan(west_lanes)} {incr lane} {
    lappend west_lanes $lane
  }
  set groups(mou_top) [list \
    [list "link band" $floorplan(band,link)] \
    [list "token merge" $floorplan(merge)] \
    [list "port resets" $floorplan(port_reset)] \
    [list "west arm" "$floorplan(band,west)|^g_lane\\\[([join $west_lanes |])\\\]"] \
    [list "lane band" $floorplan(band,lane)]]
}
set bands(mou_top) {"link band" "lane band"}
set margins(mou_top) {82 40 48 24}

set width $::env(PICTURE_WIDTH)
set text_colour #e0e0e0

# lines of text, one label each, with -size in pixels
proc add_text {x y anchor colour size lines} {
  global microns_per_pixel
  set step [expr {1.5 * $size * $microns_per_pixel}]
  set count [llength $lines]
  switch -glob -- $anchor {
    top* {set first $y}
    bottom* {set first [expr {$y + ($count - 1) * $step}]}
    default {set first [expr {$y + ($count - 1) * $step / 2}]}
  }
  set index 0
  foreach line $lines {
    add_label -position [list $x [expr {$first - $index * $step}]] -anchor $anchor -color $colour -size $size $line
    incr index
  }
}

# what a pin edge carries, from the ports on it
proc edge_lines {names layers vertical} {
  set lanes {}
  set links {}
  set others [dict create]
  foreach name $names {
    if {[regexp {^lane_req_valid\[(\d+)\]$} $name -> index]} {
      lappend lanes $index
    } elseif {[regexp {^link_req_valid\[(\d+)\]$} $name -> index]} {
      lappend links $index
    } elseif {![regexp {^(lane|link)_} $name]} {
      set base [regsub {\[\d+\]$} $name ""]
      dict lappend others [lindex [split $base _] 0] $base
    }
  }
  set parts {}
  foreach {what indices} [list lane $lanes link $links] {
    set indices [lsort -integer -unique $indices]
    switch [llength $indices] {
      0 {}
      1 {lappend parts "$what [lindex $indices 0]"}
      2 {lappend parts "${what}s [join $indices { and }]"}
      default {lappend parts "${what}s [lindex $indices 0] to [lindex $indices end]"}
    }
  }
  dict for {word bases} $others {
    set bases [lsort -unique $bases]
    lappend parts [expr {[llength $bases] > 1 ? "${word}_*" : [lindex $bases 0]}]
  }
  set summary "[llength $names] pins on [join [lsort $layers] {, }]"
  if {!$vertical} {
    return [list "[join $parts {, }], $summary"]
  }
  set lines {}
  set line ""
  foreach part $parts {
    if {$line ne "" && [string length "$line, $part"] > 24} {
      lappend lines "$line,"
      set line $part
    } else {
      set line [expr {$line eq "" ? $part : "$line, $part"}]
    }
  }
  lappend lines $line $summary
  return $lines
}

# A script error leaves the gui running instead of ending the session, so every step runs under
# catch and the session ends either way.
if {[catch {
  read_technology
  read_def $::env(PICTURE_DEF)

  set die [[block] getDieArea]
  lassign $margins($design) west south east north
  set area [list [expr {[microns [$die xMin]] - $west}] [expr {[microns [$die yMin]] - $south}] \
    [expr {[microns [$die xMax]] + $east}] [expr {[microns [$die yMax]] + $north}]]
  set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / double($width)}]
  set text_offset [expr {26 * $microns_per_pixel}]

  # cells by group
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set index 0
    foreach group $groups($design) {
      if {[regexp [lindex $group 1] $name]} {
        gui::highlight_inst [$inst getName] $index
        break
      }
      incr index
    }
  }

  # edges of the outline, walked in the order of the polygon
  set points [[[block] getDieAreaPolygon] getPoints]
  set count [$points size]
  set edges {}
  set corners {}
  set twice_area 0
  for {set i 0} {$i < $count} {incr i} {
    set from [$points get $i]
    set to [$points get [expr {($i + 1) % $count}]]
    lappend edges [list [$from x] [$from y] [$to x] [$to y]]
    lappend corners [list [$from x] [$from y]]
    set twice_area [expr {$twice_area + [$from x] * [$to y] - [$to x] * [$from y]}]
  }
  set clockwise [expr {$twice_area < 0}]

  # signal pins by the nearest edge, so that the notch's edges count apart from the die's own
  set edge_pins [dict create]
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach edge $edges {
          lassign $edge x1 y1 x2 y2
          if {$x1 == $x2} {
            set inside [expr {$y >= min($y1, $y2) && $y <= max($y1, $y2)}]
            set distance [expr {abs($x - $x1)}]
          } else {
            set inside [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2)}]
            set distance [expr {abs($y - $y1)}]
          }
          if {$inside && ($best eq "" || $distance < $best_distance)} {
            set best $edge
            set best_distance $distance
          }
        }
        dict lappend edge_pins $best [list [$bterm getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }

  # a ruler along each pin stretch, which gives its length, and the ports beyond it
  dict for {edge pins} $edge_pins {
    lassign $edge x1 y1 x2 y2
    set vertical [expr {$x1 == $x2}]
    set along [lmap pin $pins {microns [lindex $pin [expr {$vertical ? 3 : 2}]]}]
    set low [tcl::mathfunc::min {*}$along]
    set high [tcl::mathfunc::max {*}$along]
    # outward is right of the walk on an anticlockwise outline, left on a clockwise one
    set sign [expr {$clockwise ? -1 : 1}]
    set outward_x [expr {$sign * ($y2 > $y1 ? 1 : ($y2 < $y1 ? -1 : 0))}]
    set outward_y [expr {-$sign * ($x2 > $x1 ? 1 : ($x2 < $x1 ? -1 : 0))}]
    set names [lsort -unique [lmap pin $pins {lindex $pin 0}]]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    set lines [edge_lines $names $layers $vertical]
    if {$vertical} {
      set x [expr {[microns $x1] + $outward_x * 1.0}]
      gui::add_ruler $x $low $x $high
      set x [expr {$x + $outward_x * $text_offset}]
      add_text $x [expr {($low + $high) / 2}] [expr {$outward_x > 0 ? "left center" : "right center"}] \
        $text_colour 12 $lines
    } else {
      set y [expr {[microns $y1] + $outward_y * 1.0}]
      gui::add_ruler $low $y $high $y
      set y [expr {$y + $outward_y * $text_offset}]
      add_text [expr {($low + $high) / 2}] $y [expr {$outward_y > 0 ? "bottom center" : "top center"}] \
        $text_colour 12 $lines
    }
  }

  # names that the small picture keeps
  set small_labels {}

  # the notch, between the corner of the outline that turns inward and the corner of the box
  # that the outline leaves out
  foreach corner [list [list [$die xMin] [$die yMin]] [list [$die xMin] [$die yMax]] \
      [list [$die xMax] [$die yMin]] [list [$die xMax] [$die yMax]]] {
    if {$corner ni $corners} {
      foreach inner $corners {
        lassign $inner x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
          set label [list [microns [expr {([lindex $corner 0] + $x) / 2}]] [microns [expr {([lindex $corner 1] + $y) / 2}]] \
            center $text_colour 20 [list notch]]
          add_text {*}$label
          lappend small_labels $label
        }
      }
    }
  }

  # macros: memories beside the column that they stand in, blocks named at their centre
  set macros {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set name [string map {\\ "" .u_macro ""} [$inst getName]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set flush [dbu [expr {2 * $floorplan(core_margin)}]]
    if {[$box xMin] - [$die xMin] <= $flush} {
      add_text [expr {[microns [$die xMin]] - 2.0}] $y "right center" $text_colour 11 [split $name .]
    } elseif {[$die xMax] - [$box xMax] <= $flush} {
      add_text [expr {[microns [$die xMax]] + 2.0}] $y "left center" $text_colour 11 [split $name .]
    } else {
      set label [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $y center $text_colour 16 [list $name]]
      add_text {*}$label
      lappend small_labels $label
    }
  }

  # channels between macros side by side, with their width
  set macros [lsort -integer -index 0 $macros]
  for {set i 1} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros [expr {$i - 1}]] - west_y1 west_x2 west_y2
    lassign [lindex $macros $i] east_x1 east_y1 - east_y2
    if {$east_x1 > $west_x2 && $east_y1 < $west_y2 && $west_y1 < $east_y2} {
      set y [microns [expr {(max($west_y1, $east_y1) + min($west_y2, $east_y2)) / 2}]]
      gui::add_ruler [microns $west_x2] $y [microns $east_x1] $y
    }
  }

  # fences, named above when nothing stands there and beside them otherwise
  set fences {}
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set label_height [dbu [expr {16 * $microns_per_pixel}]]
  foreach fence $fences {
    lassign $fence name x1 y1 x2 y2
    if {[microns [expr {$x2 - $x1}]] < 20} {
      continue
    }
    set above [expr {$y2 + $label_height < [$die yMax]}]
    foreach other $fences {
      lassign $other - ox1 oy1 ox2 oy2
      if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 + $label_height && $oy2 > $y2} {
        set above 0
      }
    }
    if {$above} {
      add_text [microns [expr {($x1 + $x2) / 2}]] [microns $y2] "bottom center" $text_colour 10 [list $name]
    } else {
      add_text [microns [expr {$x2 + [dbu 0.5]}]] [microns [expr {($y1 + $y2) / 2}]] "left center" $text_colour 10 [list $name]
    }
  }

  # bands of rows that clear every macro, with their height on the east side
  set spans {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set clear 1
    foreach macro $macros {
      lassign $macro - y1 - y2
      if {[$box yMin] < $y2 && [$box yMax] > $y1} {
        set clear 0
        break
      }
    }
    if {$clear && [$box dx] > [$die dx] / 2} {
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set runs {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y1 y2
    if {[llength $runs] && $y1 <= [lindex $runs end 1]} {
      lset runs end 1 [expr {max([lindex $runs end 1], $y2)}]
    } else {
      lappend runs [list $y1 $y2]
    }
  }
  set x [expr {[microns [$die xMax]] + 3.0}]
  foreach run $runs name $bands($design) {
    if {$name eq "" || $run eq ""} {
      continue
    }
    lassign $run y1 y2
    gui::add_ruler $x [microns $y1] $x [microns $y2]
    add_text [expr {$x + $text_offset}] [microns [expr {($y1 + $y2) / 2}]] "left center" $text_colour 12 [list $name]
  }

  # legend
  set index 0
  set step [expr {([lindex $area 2] - [lindex $area 0]) / [llength $groups($design)]}]
  foreach group $groups($design) {
    add_text [expr {[lindex $area 0] + ($index + 0.5) * $step}] [expr {[lindex $area 1] + $south * 0.25}] center \
      [lindex $group_colours $index] 13 [list [lindex $group 0]]
    incr index
  }

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rulers" visible true

  save_image -area $area -width $width $::env(PICTURE_PATH)

  # the small picture keeps only the names of the blocks and the notch, at a smaller size
  if {[info exists ::env(PICTURE_SMALL)] && $::env(PICTURE_SMALL) ne ""} {
    set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / double($::env(PICTURE_SMALL_WIDTH))}]
    gui::clear_labels
    gui::clear_rulers
    foreach label $small_labels {
      lassign $label x y anchor colour size lines
      add_text $x $y $anchor $colour [expr {$size * 3 / 4}] $lines
    }
    save_image -area $area -width $::env(PICTURE_SMALL_WIDTH) $::env(PICTURE_SMALL)
  }
} message]} {
  puts stderr "picture_floorplan: $message"
  exit 1
}
exit
