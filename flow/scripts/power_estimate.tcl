source [file join [file dirname [info script]] common.tcl]

# Sign-off reads power and drop only on a routed layout, so a placed level takes the placement
# estimate of its wires and the workload's activity from a sign-off run on the same netlist.
set stage $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set memory_mw $::env(POWER_MEMORY_MW)

read_db [file join $build_dir $stage.odb]
read_libraries TT
apply_constraints
if {[regexp {^[5-8]_} $stage]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Sign-off's activity file calls internal setters of the timer that the router lacks. They are
# defined here over set_power_activity, with the file's rates (transitions a second) in the
# user's time unit.
namespace eval ::so {}
set seconds_per_unit [expr {[info commands sta::time_ui_sta] ne "" ? [sta::time_ui_sta 1.0] : 1e-12}]
proc sta::set_power_pin_activity {pin rate duty} {
  set_power_activity -pins $pin -density [expr {$rate * $::seconds_per_unit}] -duty $duty
}
proc sta::set_power_input_port_activity {port rate duty} {
  set_power_activity -input_ports $port -density [expr {$rate * $::seconds_per_unit}] -duty $duty
}
source $activity

# memories: their own power plus the specification's share
set memories 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $pdn(memory_master)} {
    set watts [expr {[lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_corner]] 3] + $memory_mw / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr memories
  }
}

# every instance's power, memories with their share, for the drop analysis of the next level
set corner [sta::cmd_corner]
set channel [open [file join $report_dir power_instances_$stage.tsv] w]
puts $channel "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [[block] getInsts] {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    continue
  }
  lassign [sta::instance_power $sta_inst $corner] internal switching leakage total
  if {[[$inst getMaster] getName] eq $pdn(memory_master)} {
    set total [expr {$total + $memory_mw / 1000.0}]
  }
  puts $channel [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $internal $switching $leakage $total] \t]
}
close $channel

report_power > [file join $report_dir power_$stage.rpt]
puts [read_text [file join $report_dir power_$stage.rpt]]
puts [format "power_estimate: %d memories at %.1f mW over their own" $memories $memory_mw]

# the level's own drop, fed at its feed points; the top leaves this to the stand-in of its own
# checks, since the kit gives M8 and M9 no resistance
set feed_file $::env(POWER_FEEDS)
if {$feed_file ne ""} {
  set volts $::env(POWER_VOLTS)
  set source_size $::env(POWER_SOURCE_UM)

  # feed points: sources.NET = [ ["LAYER", x, y], ... ]
  set net ""
  set points [dict create]
  foreach line [split [read_text $feed_file] \n] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net]} {
      continue
    }
    if {$net ne "" && [regexp {\["\w+",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> x y]} {
      dict lappend points $net [list $x $y]
    }
  }

  set text ""
  foreach net {VDD VSS} {
    set supply [expr {$net eq "VDD" ? $volts : 0.0}]
    set sources [file join $report_dir power_$net.sources]
    set channel [open $sources w]
    foreach point [dict get $points $net] {
      lassign $point x y
      puts $channel "$x,$y,$source_size,$supply"
    }
    close $channel
    set_pdnsim_net_voltage -net VDD -voltage $volts
    set_pdnsim_net_voltage -net VSS -voltage 0
    set voltages [file join $report_dir power_$net.voltage.csv]
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
    set worst 0.0
    set worst_at ""
    foreach line [lrange [split [read_text $voltages] \n] 1 end] {
      set fields [split $line ,]
      if {[llength $fields] < 6} {
        continue
      }
      lassign $fields name terminal layer x y voltage
      set drop [expr {abs($supply - $voltage)}]
      if {$drop > $worst} {
        set worst $drop
        set worst_at "$name $layer ($x, $y)"
      }
    }
    append text [format "drop_%s_pct %.3f %.2f mV at %s\n" $net [expr {100.0 * $worst / $volts}] [expr {1000.0 * $worst}] $worst_at]
  }
  write_report power_estimate_$stage.txt $text
  puts -nonewline $text
}
