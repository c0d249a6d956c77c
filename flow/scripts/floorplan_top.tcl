# cells by band: registers carry their unit in their names, and a gate joins the band of the
# first named cell that it drives or that drives it
proc band_of {name} {
  global floorplan
  set name [string map {\\ ""} $name]
  if {[regexp $floorplan(band,link) $name]} {
    return link
  }
  if {[regexp {^g_lane\[(\d+)\]} $name -> lane] && $lane < $floorplan(west_lanes)} {
    return west
  }
  if {[regexp $floorplan(merge) $name]} {
    return merge
  }
  foreach band {lane west} {
    if {[regexp $floorplan(band,$band) $name]} {
      return $band
    }
  }
  return ""
}

set band_cells [dict create link {} lane {} merge {} west {}]
set loose {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set band [band_of [$inst getName]]
  if {$band ne ""} {
    dict lappend band_cells $band $inst
  } else {
    lappend loose $inst
  }
}
set named [dict create]
dict for {band insts} $band_cells {
  foreach inst $insts {
    dict set named $inst $band
  }
}
set band_area [dict create link 0.0 lane 0.0 merge 0.0 west 0.0]
set crossing_cells [lmap inst [dict get $band_cells west] {
  if {![regexp $floorplan(crossing) [$inst getName]]} continue
  set inst
}]
proc cell_area {inst} {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [find_master [lindex $twin 0]]
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
dict for {inst band} $named {
  dict set band_area $band [expr {[dict get $band_area $band] + [cell_area $inst]}]
}
set crossing_area 0.0
foreach inst $crossing_cells {
  set crossing_area [expr {$crossing_area + [cell_area $inst]}]
}
proc neighbour_band {inst named} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[dict exists $named [$other getInst]]} {
        return [dict get $named [$other getInst]]
      }
    }
  }
  return lane
}
foreach inst $loose {
  set band [neighbour_band $inst $named]
  dict set band_area $band [expr {[dict get $band_area $band] + [cell_area $inst]}]
}

# room a band needs: its cells at the starting utilization, plus the band's margin
proc band_room {area {band ""}} {
  global floorplan
  set margin $floorplan(band_margin)
  if {[info exists floorplan(band_margin,$band)]} {
    set margin $floorplan(band_margin,$band)
  }
  return [expr {$area / $floorplan(utilization) * (1.0 + $margin)}]
}

# slice row
set slice_master [find_master $floorplan(slice_master)]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set slices [lsort -dictionary [lmap inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $floorplan(slice_master)} continue
  $inst getName
}]]
if {[llength $slices] != $floorplan(slices)} {
  error "floorplan: [llength $slices] slices found, $floorplan(slices) expected"
}

# slice pins sit on the top's M4 and M5 tracks only if each slice starts on a common multiple
# of the sites, the rows and those pitches
set slice_step_x 0.432
set slice_step_y 2.16
set margin $floorplan(core_margin)
set channel $floorplan(channel)
set pitch [snap_up [expr {$slice_width + $channel}] $slice_step_x]
set row_width [expr {$floorplan(slices) * $pitch + $channel}]
set die_width [snap_up [expr {$row_width + 2 * $margin}] $site_width]
set core_width [expr {$die_width - 2 * $margin}]

# link band under the slices, lane band between the slices and the notch
# The slice row itself starts on the common multiple, not the band: with the band rounded and the
# core margin of 1.08 um below it, the slices' side pins fell half an M4 track off the top's tracks
# and the router found no access to 2,976 of them.
set slice_y [snap_up [expr {$margin + [band_room [dict get $band_area link] link] / $core_width}] $slice_step_y]
set link_height [expr {$slice_y - $margin}]
set notch_x [snap_up [expr {$margin + $channel + $pitch}] $slice_step_x]
set band_width $core_width
set lane_area [expr {[dict get $band_area lane] + [dict get $band_area merge]}]
# The band is as tall as the merge and configuration buses that run along it need, unless its
# cells need more.
set lane_cell_height [expr {[band_room $lane_area] / $band_width}]
set lane_height [snap_up [expr {max($lane_cell_height, $floorplan(lane_band_wiring))}] [expr {2 * $row_height}]]
set notch_y [snap_up [expr {$slice_y + $slice_height + $lane_height + $margin}] $slice_step_y]

# the notch takes its share of the bounding box: (W - xn) hn = share W (yn + hn)
set share $floorplan(notch_share)
set notch_height [expr {$share * $die_width * $notch_y / ((1.0 - $share) * $die_width - $notch_x)}]
set die_height [snap_up [expr {$notch_y + $notch_height}] $slice_step_y]
set notch_height [expr {$die_height - $notch_y}]
set arm_room [expr {($notch_x - 2 * $margin) * ($die_height - $slice_y - $slice_height - 2 * $margin)}]
if {$arm_room < [band_room [dict get $band_area west]]} {
  error "floorplan: the west arm holds [format %.0f $arm_room] um2, its cells need [format %.0f [band_room [dict get $band_area west]]]"
}

set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_outline [list $margin $margin [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
if {$floorplan(outline) eq "polygon"} {
  initialize_floorplan -site $flow(site) -die_area $outline -core_area $core_outline
} else {
  initialize_floorplan -site $flow(site) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
}
source [file join $platform_dir openRoad make_tracks.tcl]

# slices in lane order, west to east
set index 0
set slice_boxes {}
foreach name $slices {
  set x [expr {$notch_x + ($index - 1) * $pitch}]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0 -exact
  [[block] findInst $name] setPlacementStatus FIRM
  lappend slice_boxes [list $x [expr {$x + $slice_width}]]
  incr index
}

# rows leave a box: each row that crosses it keeps the sites on either side
proc clear_rows {x1 y1 x2 y2} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $y1 + 1e-6 || [microns [$box yMin]] >= $y2 - 1e-6 ||
        [microns [$box xMax]] <= $x1 + 1e-6 || [microns [$box xMin]] >= $x2 - 1e-6} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set count [$row getSiteCount]
    set left [expr {max(0, min($count, ([dbu $x1] - $origin_x) / $step))}]
    set right [expr {max(0, min($count, ([dbu $x2] - $origin_x + $step - 1) / $step))}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create [block] ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $step
    }
    if {$right < $count} {
      odb::dbRow_create [block] ${name}_east $site [expr {$origin_x + $right * $step}] $origin_y $orient \
        HORIZONTAL [expr {$count - $right}] $step
    }
  }
}

# The west arm is far larger than its own logic, because the notch takes a fixed share of the
# outline. Its rows keep to the north end, beside its pins, and the rest of the arm carries only
# wires; the lane band then has no rows beside it to spill into.
set arm_width [expr {$notch_x - 2 * $margin}]
# The crossing is fenced at the west end of these rows, beside the AHB pins. A fence is closed to
# repair buffers, so it is sized at the starting utilization alone and the rows get its room on
# top of the band's own.
set crossing_room [expr {$crossing_area / $floorplan(utilization)}]
set arm_height [snap_up [expr {([band_room [dict get $band_area west]] + $crossing_room) / $arm_width}] [expr {2 * $row_height}]]
set arm_bottom [expr {$die_height - $margin - $arm_height}]
clear_rows 0 [expr {$notch_y - $margin}] $notch_x $arm_bottom

if {$floorplan(outline) ne "polygon"} {
  clear_rows [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $die_width $die_height
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create [block] $layer [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
    }
  }
}

# channels stay plain: the row halo on each side of a slice spans the whole channel
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $flow(tap_cell) -endcap_master $flow(tap_cell) \
  -halo_width_x $channel -halo_width_y $floorplan(slice_halo)

# bands
set link_box [list $margin $margin [expr {$die_width - $margin}] [expr {$slice_y - $floorplan(slice_halo)}]]
set band_bottom [expr {$slice_y + $slice_height + $floorplan(slice_halo)}]
set band_top [expr {$notch_y - $margin}]
set lane_boxes [list [list $margin $band_bottom [expr {$die_width - $margin}] $band_top]]
set west_box [list $margin $arm_bottom [expr {$notch_x - $margin}] [expr {$die_height - $margin}]]
set crossing_width [snap_up [expr {$crossing_room / $arm_height}] $site_width]
set crossing_box [list $margin $arm_bottom [expr {$margin + $crossing_width}] [expr {$die_height - $margin}]]
set band_boxes [dict create link [list $link_box] lane $lane_boxes west [list $west_box] \
  crossing [list $crossing_box]]
dict set band_cells crossing $crossing_cells

# first merge stages, at the foot of the lane band over the watermark pins of their own slices
set merge_height [snap_up [expr {$floorplan(merge_band_share) * ($band_top - $band_bottom)}] [expr {2 * $row_height}]]
foreach half $floorplan(merge_halves) {
  lassign $half name pattern middle
  set cells [lmap inst [dict get $band_cells merge] {
    if {![regexp $pattern [string map {\\ ""} [$inst getName]]]} continue
    set inst
  }]
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [cell_area $inst]}]
  }
  set width [snap_up [expr {$area / $floorplan(merge_utilization) / $merge_height}] $site_width]
  set centre [lindex $slice_boxes $middle 1]
  set west [snap_up [expr {$centre - $width / 2}] $site_width]
  dict set band_boxes $name [list [list $west $band_bottom [expr {$west + $width}] [expr {$band_bottom + $merge_height}]]]
  dict set band_cells $name $cells
}

# port reset synchronizers, with the gate behind their second stage, over the middle of their
# slices and above the merge fences
set port_resets {}
foreach inst [[block] getInsts] {
  if {[regexp $floorplan(port_reset) [string map {\\ ""} [$inst getName]] -> index]} {
    dict lappend port_resets $index $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![regexp $floorplan(port_reset) [string map {\\ ""} [[$load getInst] getName]]]} {
          dict lappend port_resets $index [$load getInst]
        }
      }
    }
  }
}
dict for {index cells} $port_resets {
  lassign [lindex $slice_boxes $index] slice_west slice_east
  set west [snap_up [expr {($slice_west + $slice_east) / 2 - $floorplan(port_reset_width) / 2}] $site_width]
  set name port_reset_$index
  set bottom [expr {$band_bottom + $merge_height}]
  dict set band_boxes $name [list [list $west $bottom [expr {$west + $floorplan(port_reset_width)}] \
    [expr {$bottom + 4 * $row_height}]]]
  dict set band_cells $name [lsort -unique $cells]
  lappend floorplan(fences) $name
}

# last merge stages, over the west edges of their own slices and above the first stages
set picks [dict create]
foreach inst [[block] getInsts] {
  if {[regexp $floorplan(picks) [string map {\\ ""} [$inst getName]] -> index]} {
    dict lappend picks $index $inst
  }
}
dict for {index cells} $picks {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [cell_area $inst]}]
  }
  set width [snap_up [expr {$area / $floorplan(pick_utilization) / $floorplan(pick_height)}] $site_width]
  set west [expr {max($margin, [snap_up [expr {[lindex $slice_boxes $index 0] - $width / 2}] $site_width])}]
  set bottom [expr {$band_bottom + $merge_height}]
  set name pick_$index
  dict set band_boxes $name [list [list $west $bottom [expr {$west + $width}] [expr {$bottom + $floorplan(pick_height)}]]]
  dict set band_cells $name $cells
  lappend floorplan(fences) $name
}

foreach band $floorplan(fences) {
  set boxes [dict get $band_boxes $band]
  set region [odb::dbRegion_create [block] $band]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  $region setRegionType INCLUSIVE
  foreach inst [dict get $band_cells $band] {
    $region addInst $inst
  }
}

# lanes around the notch in lane order: north edge, the notch's west edge going south, then the
# notch's south edge going east; links right below their slices
set keepout $floorplan(corner_keepout)
set lane_edges {}
for {set lane 0} {$lane < $floorplan(lanes)} {incr lane} {
  set edge [expr {$lane < $floorplan(north_lanes) ? "north" : ($lane < $floorplan(west_lanes) ? "notch_west" : "notch_south")}]
  dict lappend lane_edges $edge {*}[unit_bits $floorplan(lane_fields) $lane]
}
place_edge_pins [dict get $lane_edges north] $floorplan(vertical_pin_layers) $die_height -1 \
  $keepout [expr {$notch_x - $keepout}]
place_edge_pins [dict get $lane_edges notch_west] $floorplan(horizontal_pin_layers) $notch_x -1 \
  [expr {$notch_y + $keepout}] [expr {$die_height - $keepout}] 1 $floorplan(notch_pin_inset)
place_edge_pins [dict get $lane_edges notch_south] $floorplan(vertical_pin_layers) $notch_y -1 \
  [expr {$notch_x + $keepout}] [expr {$die_width - $keepout}] 0 $floorplan(notch_pin_inset)

set links_per_slice [expr {$floorplan(links) / $floorplan(slices)}]
set index 0
foreach box $slice_boxes {
  set names {}
  for {set link 0} {$link < $links_per_slice} {incr link} {
    lappend names {*}[unit_bits $floorplan(link_fields) [expr {$index * $links_per_slice + $link}]]
  }
  place_edge_pins $names $floorplan(vertical_pin_layers) 0 1 {*}$box
  incr index
}

set names {}
foreach port $floorplan(west_ports) {
  lappend names {*}[port_bits $port]
}
place_edge_pins $names $floorplan(horizontal_pin_layers) 0 1 \
  [expr {$slice_y + $slice_height}] [expr {$die_height - $keepout}] 1

set text ""
dict for {band area} $band_area {
  append text [format "band_%s_cell_area_um2 %.2f\n" $band $area]
}
append text [format "die_width_um %.3f\ndie_height_um %.3f\nnotch_x_um %.3f\nnotch_y_um %.3f\n" \
  $die_width $die_height $notch_x $notch_y]
append text [format "notch_share %.4f\n" \
  [expr {($die_width - $notch_x) * ($die_height - $notch_y) / ($die_width * $die_height)}]]
append text [format "link_band_height_um %.3f\nlane_band_height_um %.3f\nchannel_um %.3f\n" \
  $link_height [expr {$band_top - $band_bottom}] [expr {$pitch - $slice_width}]]
append text [format "lane_band_cell_height_um %.3f\n" $lane_cell_height]
append text [format "west_arm_room_um2 %.0f\nwest_rows_bottom_um %.3f\ncrossing_box %s\n" $arm_room $arm_bottom $crossing_box]
foreach name [lsearch -all -inline -glob $floorplan(fences) {[hp]*}] {
  append text [format "%s_box %s %d cells\n" $name [lindex [dict get $band_boxes $name] 0] \
    [llength [dict get $band_cells $name]]]
}
foreach name $slices box $slice_boxes {
  append text [format "slice %s %.3f %.3f\n" $name [lindex $box 0] $slice_y]
}
write_report floorplan.rpt $text
puts -nonewline $text
