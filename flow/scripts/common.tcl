set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set tech_dir $::env(TECH_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

source [file join $flow_dir scripts defaults.tcl]
# the level's settings, then those of its configuration
if {[info exists ::env(FLOW_CONFIGS)]} {
  foreach config $::env(FLOW_CONFIGS) {
    source $config
  }
} else {
  source [file join $flow_dir $design.tcl]
}

set_thread_count $::env(THREADS)

proc read_technology {} {
  global flow platform_dir
  read_lef [file join $platform_dir lef $flow(tech_lef)]
  foreach vt $flow(vt_lefs) {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach lef [macro_views lef] {
    read_lef $lef
  }
}

# each entry of flow(macros) is {cell lef {corner lib ...}}; a corner without a view of its own
# takes the typical one, which the SDC derates
proc macro_views {kind {corner ""}} {
  global flow platform_dir build_dir
  set views {}
  foreach macro $flow(macros) {
    lassign $macro cell lef libs
    if {$kind eq "lef"} {
      lappend views [subst $lef]
    } elseif {[dict exists $libs $corner]} {
      lappend views [subst [dict get $libs $corner]]
    } else {
      lappend views [subst [dict get $libs TT]]
    }
  }
  return $views
}

# the technology set-up may carry a macro's view already; it is then read from there alone
proc read_libraries {corners} {
  global tech_dir
  set option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    set files [lsort [glob -directory [file join $tech_dir lib $corner] *.lib]]
    set names [lmap lib $files {file tail $lib}]
    foreach lib [macro_views lib $corner] {
      if {[file tail $lib] ni $names} {
        lappend files $lib
      }
    }
    foreach lib $files {
      read_liberty {*}$option $lib
    }
  }
}

proc apply_constraints {} {
  global tech_dir
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }
  source [file join $tech_dir layer_rc.tcl]
  set patterns {}
  foreach line [split [read_text [file join $tech_dir dont_use.txt]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend patterns $line
    }
  }
  set_dont_use $patterns
}

# The SDC puts its reference pins at the mean clock arrival under the parasitics in place when it
# is read. Read before them, the top's reference sat 40 ps before the mean at FF once they were in
# (route-top-08), and hold repair padded every port input that much too far, out of its setup. A
# stage therefore reads the SDC again once its own parasitics are in, and loads those again after
# it, since the SDC's loads are not seen on nets whose reduced model was already taken.
proc read_constraints {} {
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# behind the clock tree the SDC counts port budgets from the tree's mean arrival
proc open_stage {previous corners {tree_built 0}} {
  global build_dir
  set ::clock_tree_built $tree_built
  read_db [file join $build_dir $previous.odb]
  read_libraries $corners
  apply_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Placement's estimate of signal wires. By default the estimate prices every signal wire at the
# mean of the lowest two routing layers. A level may give its own resistance (kOhm/um) and
# capacitance (fF/um) per micron in place(signal_wire_rc), fitted against global routing's
# parasitics of the same placement, so that placement and the tree's repair see the wires that
# routing will build.
proc set_signal_estimate {} {
  global place
  if {[info exists place(signal_wire_rc)]} {
    lassign $place(signal_wire_rc) resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  }
}

proc clock_cells {pattern} {
  global tech_dir
  set cells {}
  foreach line [split [read_text [file join $tech_dir clock_cells.txt]] \n] {
    set line [string trim $line]
    if {[string match $pattern $line]} {
      lappend cells $line
    }
  }
  return $cells
}

proc save_stage {name} {
  global build_dir
  # cells added by repair and the clock tree join the supplies before every checkpoint
  if {[llength [[block] getGlobalConnects]] > 0} {
    global_connect
  }
  write_db [file join $build_dir $name.odb]
  write_def [file join $build_dir $name.def]

  # from placement on, every port that switches keeps its buffer
  if {[regexp {^[4-8]_} $name]} {
    set missing [ports_without_buffer]
    write_report port_buffers_$name.txt "ports_without_buffer [llength $missing]\n[join $missing \n]\n"
    if {[llength $missing]} {
      error "$name: ports without a buffer: $missing"
    }
  }
}

# the port's own buffer: an input's only load, an output's driver
# Clock ports, unread inputs and outputs tied to a constant need none.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return skip
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      return skip
    }
    foreach iterm $loads {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        return skip
      }
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    return missing
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^TIE} $master]} {
        return skip
      }
      if {[regexp {^(BUF|HB)} $master]} {
        return [$iterm getInst]
      }
    }
  }
  return missing
}

proc ports_without_buffer {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set missing {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getName] ni $clock_ports && [port_buffer $bterm] eq "missing"} {
      lappend missing [$bterm getName]
    }
  }
  return $missing
}

proc stage_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      source $hook
    }
  }
}

# Repair and tree buffers join no fence, so legalization pushed those that repair had put inside
# a fence out of it, up to 90 um from their nets. Each such cell joins the fence that it stands in.
proc join_fences {} {
  set boxes {}
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [[block] getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [inst_centre $inst] x y
    foreach box $boxes {
      lassign $box region x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $region addInst $inst
        incr joined
        break
      }
    }
  }
  puts "join_fences: $joined cells joined the fence that they stand in"
}

# GDS from a DEF of the level, with the kit's cell layouts and those of hardened blocks
proc stream_gds {def gds log} {
  global flow_dir build_dir design platform_dir report_dir finish flow
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set command [list $python [file join $flow_dir scripts gds.py] --def [file join $build_dir $def] \
    --top $design --lyt [file join $platform_dir KLayout asap7.lyt] --allow-empty $finish(gds_allow_empty) \
    --out [file join $build_dir $gds]]
  lappend command --lef [file join $platform_dir lef $flow(tech_lef)]
  foreach vt $flow(vt_lefs) {
    lappend command --lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef] \
      --gds [file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds]
  }
  foreach lef [macro_views lef] {
    lappend command --lef $lef
  }
  # a hardened block's layout lies beside its abstract
  set block_dirs [dict create]
  foreach macro $flow(macros) {
    lassign $macro cell lef
    dict set block_dirs $cell [file dirname [subst $lef]]
  }
  set blocks {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $block_dirs $master]} {
      continue
    }
    set layout [file join [dict get $block_dirs $master] $flow(block_gds)]
    if {[[$inst getMaster] isBlock] && [file exists $layout] && $master ni $blocks} {
      lappend blocks $master
      lappend command --block $layout
    }
  }
  exec {*}$command > [file join $report_dir $log] 2>@1
}

# cells that carry no logic, which netlists leave out
proc physical_cells {} {
  global finish
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach pattern $finish(physical_cells) {
        if {[string match $pattern [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
  }
  return $physical
}

# nets that have pins to join and no wire
proc unrouted_nets {} {
  set unrouted {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc inst_centre {inst} {
  return [inst_centre_of_box [$inst getBBox]]
}

proc inst_centre_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc write_report {name text} {
  global report_dir
  set channel [open [file join $report_dir $name] w]
  puts -nonewline $channel $text
  close $channel
}

# bits of the ports named by fields {port width ...}, for one lane or link
proc unit_bits {fields unit} {
  set bits {}
  foreach {port width} $fields {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$port\[[expr {$unit * $width + $bit}]\]"
    }
  }
  return $bits
}

proc port_bits {port} {
  set block [block]
  if {[$block findBTerm $port] ne "NULL"} {
    return [list $port]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first "$port\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "no port $port"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# spread pins evenly between two points of an edge, dealing them out over the given layers in
# turn; the edge is given by its fixed coordinate and the side on which the die lies (inward is
# 1 or -1), a stretch runs west to east or south to north, and the pins may stand back from the
# edge by an inset
proc place_edge_pins {names layer_names fixed inward from to {reverse 0} {inset 0}} {
  global floorplan
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {$reverse} {
    set names [lreverse $names]
  }
  set layer_count [llength $layer_names]
  set index 0
  foreach layer_name $layer_names {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[block] findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks {}
    foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
      set position [microns $position]
      if {$position >= $from && $position <= $to} {
        lappend tracks $position
      }
    }
    set mine {}
    for {set pin $index} {$pin < $count} {incr pin $layer_count} {
      lappend mine [lindex $names $pin]
    }
    set step [expr {double([llength $tracks]) / [llength $mine]}]
    if {$step < $floorplan(pin_min_tracks)} {
      error "[llength $mine] pins do not fit on $layer_name between $from and $to"
    }
    set width [microns [$layer getWidth]]
    set length [expr {max(0.24, 2.0 * [microns [microns [$layer getArea]]] / $width)}]
    set depth [expr {$fixed + $inward * ($inset + $length / 2)}]
    set slot 0
    foreach name $mine {
      set position [lindex $tracks [expr {int(($slot + 0.5) * $step)}]]
      if {$vertical} {
        place_pin -pin_name $name -layer $layer_name -location [list $position $depth] -pin_size [list $width $length]
      } else {
        place_pin -pin_name $name -layer $layer_name -location [list $depth $position] -pin_size [list $length $width]
      }
      incr slot
    }
    incr index
  }
}

proc write_timing_report {name} {
  set text ""
  foreach command {
    report_design_area
    report_worst_slack
    report_wns
    report_tns
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}
    {report_checks -path_delay min -group_path_count 3}
  } {
    with_output_to_variable output {uplevel #0 $command}
    append text "$output\n"
  }
  write_report $name $text
}
