source [file join [file dirname [info script]] common.tcl]

set failures 0
proc verdict {path problems detail} {
  if {[llength $problems]} {
    puts "handoff_check: $path failed [join $problems {; }]"
    incr ::failures
  } else {
    puts "handoff_check: $path loaded $detail"
  }
}

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set block [setting CHECK_BLOCK]
set netlist $::env(CHECK_NETLIST)
set top $::env(CHECK_TOP)

# the kit and the memories
read_technology

# block abstract
set lef [setting CHECK_LEF]
set block_pins {}
set abstract_read 0
if {$lef ne ""} {
  set problems {}
  set detail ""
  if {[catch {read_lef $lef} message]} {
    lappend problems "read_lef: $message, see the log"
  } elseif {[set master [[ord::get_db] findMaster $block]] eq "NULL"} {
    lappend problems "no macro $block"
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend block_pins [$mterm getName]
      }
    }
    set block_pins [lsort $block_pins]
    set abstract_read 1
    set detail [format "macro %s, %.3f x %.3f um, %d signal pins" $block \
      [microns [$master getWidth]] [microns [$master getHeight]] [llength $block_pins]]
  }
  verdict $lef $problems $detail
}

# block timing views, each held to the abstract's pins
set libraries [setting CHECK_LIBERTY]
if {$libraries ne ""} {
  define_corners {*}[dict keys $libraries]
}
foreach {corner path} $libraries {
  set problems {}
  set detail ""
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  if {[catch {read_liberty -corner $corner $path} message]} {
    verdict $path [list "read_liberty: $message"] ""
    continue
  }
  set added {}
  foreach library [get_libs -quiet *] {
    if {[get_name $library] ni $before} {
      lappend added [get_name $library]
    }
  }
  if {[llength $added] != 1 || ![llength [get_lib_cells -quiet [lindex $added 0]/$block]]} {
    verdict $path [list "no cell $block"] ""
    continue
  }
  # a bus is listed beside its bits, and only the bits are compared
  set names [lmap pin [get_lib_pins -quiet [lindex $added 0]/$block/*] {get_name $pin}]
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  set pins {}
  foreach name $names {
    if {![dict exists $buses $name]} {
      lappend pins $name
    }
  }
  set pins [lsort $pins]
  if {$abstract_read && $pins ne $block_pins} {
    set missing 0
    foreach pin $block_pins {
      if {$pin ni $pins} {
        incr missing
      }
    }
    lappend problems "library [lindex $added 0] differs from the abstract:\
      $missing of its pins missing, [expr {[llength $pins] - [llength $block_pins] + $missing}] others"
  }
  set detail "library [lindex $added 0] at $corner, [llength $pins] pins"
  if {$abstract_read} {
    append detail " as in the abstract"
  }
  verdict $path $problems $detail
}

# netlist, linked on the abstracts
if {[catch {read_verilog $netlist; link_design $top} message]} {
  verdict $netlist [list "link_design $top: $message"] ""
  exit 3
}
set problems {}
set instances [[block] getInsts]
set detail "$top linked, [llength $instances] instances"
if {$block ne ""} {
  set copies {}
  foreach inst $instances {
    if {[[$inst getMaster] getName] eq $block} {
      lappend copies [$inst getName]
    }
  }
  if {![llength $copies]} {
    lappend problems "no instance of $block"
  } elseif {$libraries ne "" && ![llength [get_lib_cells -quiet -of_objects [get_cells [lindex $copies 0]]]]} {
    lappend problems "$block is not linked to its library cell"
  }
  append detail ", [llength $copies] of $block"
}

# supplies of a netlist with power pins
if {[setting CHECK_POWER] ne ""} {
  foreach supply {VDD VSS} {
    set net [[block] findNet $supply]
    set expected 0
    foreach inst $instances {
      if {[[$inst getMaster] findMTerm $supply] ne "NULL"} {
        incr expected
      }
    }
    set reached [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    if {$reached != $expected} {
      lappend problems "$supply reaches $reached of the $expected instances that have the pin"
    }
    append detail ", $supply on $reached"
  }
}
verdict $netlist $problems $detail
exit [expr {$failures ? 3 : 0}]
