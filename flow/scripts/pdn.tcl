source [file join [file dirname [info script]] common.tcl]

read_db [file join $build_dir 2_floorplan.odb]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set grid_options {}
if {[llength $pdn(pin_layers)]} {
  set grid_options [list -pins $pdn(pin_layers)]
}
define_pdn_grid -name core -voltage_domains CORE {*}$grid_options
foreach layer $pdn(rail_layers) {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_connect -grid core -layers $pdn(rail_layers)

# memory columns get wide straps of their own, the logic between them the core straps
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
# a strap over a memory's pin edge would leave its pins no way up, so the column straps keep
# clear of that edge
set columns {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $pdn(memory_master)} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pins [lindex [inst_centre_of_box [$iterm getBBox]] 0]
      }
    }
    set pin_x [expr {[tcl::mathop::+ {*}$pins] / double([llength $pins])}]
    set pin_side [expr {$pin_x < [lindex [inst_centre $inst] 0] ? "west" : "east"}]
    lappend columns [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] $pin_side]
  }
}
set columns [lsort -unique $columns]
lassign $pdn(core_strap) strap_layer width spacing pitch
set logic_left $core_left
set logic_right $core_right
foreach column $columns {
  lassign $column left right pin_side
  lassign $pdn(column_strap) column_layer column_width column_spacing column_pitch count
  set span [expr {($count - 1) * $column_pitch + 2 * $column_width + $column_spacing}]
  if {$pin_side eq "west"} {
    set start [expr {$left + $pdn(column_pin_clearance)}]
  } else {
    set start [expr {$right - $pdn(column_pin_clearance) - $span}]
  }
  add_pdn_stripe -grid core -layer $column_layer -width $column_width -spacing $column_spacing \
    -pitch $column_pitch -offset [expr {$start + $column_width / 2 - $core_left}] -number_of_straps $count
  if {$left - $core_left < $core_right - $right} {
    set logic_left [expr {max($logic_left, $right + $pdn(column_gap))}]
  } else {
    set logic_right [expr {min($logic_right, $left - $pdn(column_gap))}]
  }
}
set count [expr {int(($logic_right - $logic_left) / $pitch + 1e-6)}]
set start [expr {$logic_left + ($logic_right - $logic_left - $count * $pitch) / 2}]
# Centred, the outer pairs stand as far from both ends of the logic. Otherwise the pairs start
# half a free pitch in from the west end, which leaves the east end a pitch and a half from its
# last pair, so the rails there carry the cells beside the east memory column over 7 um.
if {$pdn(centre_core_straps)} {
  set pair [expr {2 * $width + $spacing}]
  set count [expr {int(($logic_right - $logic_left - $pair) / $pitch + 1e-6) + 1}]
  set start [expr {$logic_left + ($logic_right - $logic_left - ($count - 1) * $pitch - $pair) / 2}]
}
add_pdn_stripe -grid core -layer $strap_layer -width $width -spacing $spacing -pitch $pitch \
  -offset [expr {$start - $core_left}] -number_of_straps $count
add_pdn_connect -grid core -layers [list [lindex $pdn(rail_layers) end] $strap_layer]

if {[llength $columns]} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $pdn(memory_master)
  add_pdn_connect -grid memories -layers [list M4 $strap_layer]
}

# power-only layers above the routing: the lower one carries the slices' feed rows, the upper
# one runs under the bumps
if {[info exists pdn(upper_straps)]} {
  set slice_base ""
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $pdn(block_master)} {
      set slice_base [microns [[$inst getBBox] yMin]]
      break
    }
  }
  # {layer width pitch anchor ?count gap?}: a VDD strap at the anchor, or a bundle of count
  # straps centred there, each gap apart; VSS half a pitch further on
  foreach strap $pdn(upper_straps) {
    lassign $strap layer width pitch anchor count gap
    if {$count eq ""} {
      set count 1
      set gap 0
    }
    if {$anchor eq "feed"} {
      set centre [expr {$slice_base + $pdn(feed_offset,VDD)}]
    } else {
      set centre $anchor
    }
    set origin [expr {[string match M9 $layer] ? [microns [$core xMin]] : [microns [$core yMin]]}]
    if {$count == 1} {
      set offset [expr {fmod($centre - $origin - $width / 2 + 100 * $pitch, $pitch)}]
      add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
        -pitch $pitch -offset $offset -starts_with POWER
    } else {
      # one pattern a net: straps of one net added one pattern at a time stood too close for
      # the generator, which kept only the first of each bundle
      set first [expr {$centre - ($count - 1) / 2.0 * ($width + $gap)}]
      set offset [expr {fmod($first - $origin - $width / 2 + 100 * $pitch, $pitch)}]
      add_pdn_stripe -grid core -layer $layer -width $width -spacing $gap -nets [lrepeat $count VDD] \
        -pitch $pitch -offset $offset
      add_pdn_stripe -grid core -layer $layer -width $width -spacing $gap -nets [lrepeat $count VSS] \
        -pitch $pitch -offset [expr {fmod($offset + $pitch / 2, $pitch)}]
    }
  }
  foreach connect $pdn(upper_connects) {
    lassign $connect bottom top cut_pitch rows
    add_pdn_connect -grid core -layers [list $bottom $top] -cut_pitch $cut_pitch {*}[expr {$rows ne "" ? [list -max_rows $rows] : {}}]
  }
  define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $pdn(block_master) -halo $pdn(block_halo)
  foreach connect $pdn(block_connects) {
    lassign $connect bottom top cut_pitch rows
    add_pdn_connect -grid blocks -layers [list $bottom $top] -cut_pitch $cut_pitch {*}[expr {$rows ne "" ? [list -max_rows $rows] : {}}]
  }
}

stage_hook pdn
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# feed points for the level's own drop analysis, along each vertical strap of the feed layer.
# With a bump pad (pdn(bump_pad), its side in um), the straps of one bundle share a bump: each
# strap under the pad gets points a strap width apart over the pad's length, which tile the
# pad's footprint on the strap.
set text "# feed points of the $::env(DESIGN) power grid, generated by the power grid stage; sign-off reads a committed copy\n\[power\]\n"
if {![info exists pdn(bump_pad)]} {
  set pdn(bump_pad) 0
}
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[[block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $pdn(source_layer)} {
        continue
      }
      lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] \
        [microns [$box yMax]] [microns [expr {[$box xMax] - [$box xMin]}]]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  # a bump column: the straps whose centres lie within a pad's width of the first
  set columns {}
  foreach strap $straps {
    set x [lindex $strap 0]
    if {[llength $columns] && $x - [lindex [lindex $columns end] 0 0] <= $pdn(bump_pad)} {
      lset columns end [concat [lindex $columns end] [list $strap]]
    } else {
      lappend columns [list $strap]
    }
  }
  set points {}
  foreach column $columns {
    set xs {}
    foreach strap $column {
      lappend xs [lindex $strap 0]
    }
    set column_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    foreach strap $column {
      lassign $strap x bottom top width
      if {abs($x - $column_x) > $pdn(bump_pad) / 2.0} {
        continue
      }
      set steps [expr {$pdn(bump_pad) > 0 ? int(round($pdn(bump_pad) / $width)) : 1}]
      set y [expr {$pdn(source_offset,$net) + ceil(($bottom - $pdn(source_offset,$net)) / $pdn(source_pitch)) * $pdn(source_pitch)}]
      for {} {$y <= $top} {set y [expr {$y + $pdn(source_pitch)}]} {
        for {set k 0} {$k < $steps} {incr k} {
          set point_y [expr {$y + ($k - ($steps - 1) / 2.0) * $width}]
          if {$pdn(bump_pad) == 0 || ($point_y - $width / 2 >= $bottom && $point_y + $width / 2 <= $top)} {
            lappend points [list $x $point_y]
          }
        }
      }
    }
  }
  set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
  append text "sources.$net = \[\n"
  foreach point $points {
    lassign $point x y
    append text [format "  \[\"%s\", %.3f, %.3f\],\n" $pdn(source_layer) $x $y]
  }
  append text "\]\n"
  puts "pdn: [llength $points] feed points on $net"
}
set channel [open [file join $build_dir feed_points.toml] w]
puts -nonewline $channel $text
close $channel

save_stage 3_pdn
