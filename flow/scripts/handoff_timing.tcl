set failures 0
proc verdict {path problems detail} {
  if {[llength $problems]} {
    puts "handoff_check: $path failed [join $problems {; }]"
    incr ::failures
  } else {
    puts "handoff_check: $path loaded $detail"
  }
}

# what a command printed, also passed on to the log
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$status} {
    error $result
  }
  return $output
}

proc warnings_of {command} {
  return [regexp -all -line {^Warning} [uplevel 1 [list captured $command]]]
}

proc has_load {name} {
  set port [get_ports -quiet $name]
  set net [expr {[llength $port] ? [get_nets -quiet -of_objects $port] : [get_nets -quiet -of_objects [get_pins -quiet $name]]}]
  if {![llength $net]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}]
}

set netlist $::env(CHECK_NETLIST)
set sdc $::env(CHECK_SDC)
set parasitics $::env(CHECK_SPEF)
set corners [dict keys $parasitics]

# the corner libraries of the technology set-up, which carry the memories' view, and the
# block's own views
define_corners {*}$corners
foreach corner $corners {
  foreach path [lsort [glob -directory [file join $::env(TECH_DIR) lib $corner] *.lib]] {
    read_liberty -corner $corner $path
  }
}
foreach {corner path} [expr {[info exists ::env(CHECK_BLOCK_LIBERTY)] ? $::env(CHECK_BLOCK_LIBERTY) : ""}] {
  read_liberty -corner $corner $path
}

if {[catch {read_verilog $netlist; link_design $::env(CHECK_TOP)} message]} {
  verdict $netlist [list "link_design: $message"] ""
  exit 3
}
verdict $netlist {} "$::env(CHECK_TOP) linked, [llength [get_cells *]] instances, [llength [get_nets *]] nets"

# constraints as on the routed layout
set ::clock_tree_built 1
if {[catch {set warnings [warnings_of {read_sdc $sdc}]} message]} {
  verdict $sdc [list "read_sdc: $message"] ""
  exit 3
}
set sdc_problems [expr {$warnings ? [list "$warnings warnings from read_sdc"] : {}}]

# parasitics, one file a corner
foreach {corner path} $parasitics {
  set problems {}
  if {[catch {set warnings [warnings_of {read_spef -name $corner -corner $corner $path}]} message]} {
    verdict $path [list "read_spef: $message"] ""
    continue
  }
  if {$warnings} {
    lappend problems "$warnings warnings from read_spef"
  }
  # drivers without loads, such as unused carry outputs, have no parasitics to annotate
  set annotation [captured {report_parasitic_annotation -name $corner -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers\.?\n(.*?)Found (\d+) partially unannotated drivers\.?\n?(.*)$} \
      $annotation -> - names - partial_names]} {
    lappend problems "unread annotation report"
    set names ""
    set partial_names ""
  }
  set unannotated 0
  set unloaded 0
  foreach name [concat [split $names \n] [split $partial_names \n]] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    } elseif {[has_load $name]} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
  if {$unannotated} {
    lappend problems "$unannotated drivers with loads not fully annotated"
  }
  verdict $path $problems "every driver with loads annotated at $corner ($unloaded without loads have no parasitics)"
}

# the worst paths, for the log
foreach corner $corners {
  report_checks -path_delay max -group_path_count 1 -corner $corner
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
verdict $sdc $sdc_problems "clocks [join $clocks {, }], timed at [join $corners {, }]"
exit [expr {$failures ? 3 : 0}]
