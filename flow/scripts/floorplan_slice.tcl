# outline
set core_area [expr {($scan_area + $macro_area) / $floorplan(utilization)}]
set margin $floorplan(core_margin)
if {[info exists floorplan(die_width)]} {
  set core_width [snap_up [expr {$floorplan(die_width) - 2 * $margin}] $site_width]
} else {
  set core_width [snap_up [expr {sqrt($core_area / $floorplan(aspect_ratio))}] $site_width]
}
if {[info exists floorplan(die_height)]} {
  set core_height [snap_up [expr {$floorplan(die_height) - 2 * $margin}] [expr {2 * $row_height}]]
} else {
  set core_height [snap_up [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $flow(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# memory columns
set memories {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(memory_master)} {
    lappend memories [list [$inst getName] $inst]
  }
}
set memories [lsort -dictionary -index 0 $memories]
if {[llength $memories] != [llength $floorplan(memory_slots)]} {
  error "floorplan: [llength $memories] memories for [llength $floorplan(memory_slots)] places"
}

set master [[ord::get_db] findMaster $floorplan(memory_master)]
set memory_width [microns [$master getWidth]]
set memory_height [microns [$master getHeight]]

# M4 pins of the memories fall on tracks only when each memory starts on the M4 pitch, so the
# column starts on it; the memories' M4 obstructions fill their outlines, so they also stand
# apart by the wide-metal spacing
set column_base [snap_up $margin 0.048]
set memory_step [snap_up [expr {$memory_height + $floorplan(memory_gap)}] 0.048]
set column_top 0.0
set placement_text ""
foreach memory $memories slot $floorplan(memory_slots) unit $floorplan(memory_units) {
  lassign $memory name inst
  lassign $slot column level
  if {[string first $unit $name] < 0} {
    error "floorplan: memory $name found where $unit was expected"
  }
  set y [expr {$column_base + $level * $memory_step}]
  if {$column eq "west"} {
    set x $margin
    set orientation MY
  } else {
    set x [expr {$margin + $core_width - $memory_width}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set column_top [expr {max($column_top, $y + $memory_height)}]
  append placement_text [format "memory %-48s %-4s %d %-2s %8.3f %8.3f\n" $name $column $level $orientation $x $y]
}

# rows beside the columns are cut with the halo, and the columns stand flush with the core edge
# so that no short row is left between a memory and the edge
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $flow(tap_cell) -endcap_master $flow(tap_cell) \
  -halo_width_x $floorplan(macro_halo_x) -halo_width_y $floorplan(macro_halo_y)

# lane pins on the north edge in lane order, link pins on the south edge
set keepout $floorplan(corner_keepout)
set north {}
for {set lane 0} {$lane < $floorplan(lanes)} {incr lane} {
  lappend north {*}[unit_bits $floorplan(lane_fields) $lane]
}
place_edge_pins $north $floorplan(vertical_pin_layers) $die_height -1 $keepout [expr {$die_width - $keepout}]

set south {}
for {set link 0} {$link < $floorplan(links)} {incr link} {
  lappend south {*}[unit_bits $floorplan(link_fields) $link]
}
place_edge_pins $south $floorplan(vertical_pin_layers) 0 1 $keepout [expr {$die_width - $keepout}]

# side pins above the memory columns, listed from the north end down
set side_from [expr {$column_top + $floorplan(macro_halo_y) + $keepout}]
set side_to [expr {$die_height - $keepout}]
if {[info exists floorplan(side_pin_span)]} {
  set side_from [expr {max($side_from, $side_to - $floorplan(side_pin_span))}]
}
foreach edge {west east} fixed [list 0 $die_width] inward {1 -1} {
  set names {}
  foreach port $floorplan(${edge}_ports) {
    lappend names {*}[port_bits $port]
  }
  place_edge_pins $names $floorplan(horizontal_pin_layers) $fixed $inward $side_from $side_to 1
  set pins($edge) [llength $names]
}

set text [format "netlist_cell_area_um2 %.2f\nstart_cell_area_um2 %.2f\nmacro_area_um2 %.2f\n" \
  $cell_area $scan_area $macro_area]
append text [format "core_width_um %.3f\ncore_height_um %.3f\ndie_width_um %.3f\ndie_height_um %.3f\n" \
  $core_width $core_height $die_width $die_height]
append text [format "start_utilization %.4f\n" \
  [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]]
append text "pins_north [llength $north]\npins_south [llength $south]\n"
append text "pins_west $pins(west)\npins_east $pins(east)\n"
append text $placement_text
write_report floorplan.rpt $text
puts -nonewline $text
