#!/usr/bin/env tclsh
# usage: tclsh tests/checks/flat_timing.tcl -timer COMMAND -top MODULE -block MODULE
#   -top_netlist V -block_netlist V -top_spef SPEF -block_spef SPEF -liberty GLOBS
#   -modes {MODE=SDC ...} -corners {CORNER ...} -derate {CELL FRACTION ...} -out DIR
# In the paths of parasitics and libraries, {corner} stands for the corner's name.

proc fail {message} {
    puts "check-flat-timing: FAIL (could not run) $message"
    exit 2
}

set options {-timer -top -block -top_netlist -block_netlist -top_spef -block_spef -liberty -modes -corners -derate -out}
if {[llength $argv] % 2} {
    fail "options come in pairs"
}
foreach {option value} $argv {
    if {$option ni $options} {
        fail "unknown option $option"
    }
    set given($option) $value
}
foreach option $options {
    if {![info exists given($option)]} {
        fail "no $option"
    }
}
foreach option {-top_netlist -block_netlist} {
    if {![file readable $given($option)]} {
        fail "no netlist $given($option)"
    }
}
file mkdir $given(-out)
set session [file join [file dirname [file normalize [info script]]] flat_timing_session.tcl]

set rows {}
set worst [dict create setup {} hold {}]
set failed {}
foreach corner $given(-corners) {
    set liberty {}
    foreach pattern $given(-liberty) {
        set files [lsort [glob -nocomplain [string map [list \{corner\} $corner] $pattern]]]
        if {![llength $files]} {
            fail "no library matches $pattern at $corner"
        }
        lappend liberty {*}$files
    }
    foreach entry $given(-modes) {
        if {![regexp {^([^=]+)=(.+)$} $entry -> mode sdc]} {
            fail "mode $entry is not MODE=SDC"
        }
        set name ${mode}_$corner
        set result [file join $given(-out) $name.result]
        array set ::env [list \
            FLAT_TOP $given(-top) FLAT_BLOCK $given(-block) \
            FLAT_TOP_NETLIST $given(-top_netlist) FLAT_BLOCK_NETLIST $given(-block_netlist) \
            FLAT_TOP_SPEF [string map [list \{corner\} $corner] $given(-top_spef)] \
            FLAT_BLOCK_SPEF [string map [list \{corner\} $corner] $given(-block_spef)] \
            FLAT_LIBERTY $liberty FLAT_SDC $sdc FLAT_DERATE $given(-derate) \
            FLAT_RESULT $result FLAT_REPORT [file join $given(-out) $name.rpt]]
        set log [file join $given(-out) $name.log]
        set status [catch {exec {*}$given(-timer) $session >& $log}]
        if {$status || ![file readable $result]} {
            set reason [lindex [split [string trim [exec tail -n 3 $log]] \n] end]
            fail "the session of $mode at $corner ended without a result ($reason); see $log"
        }
        set channel [open $result]
        set figures [dict create {*}[read $channel]]
        close $channel
        if {[dict get $figures unannotated] || [dict get $figures partial]} {
            fail "$mode at $corner: [dict get $figures unannotated] drivers without parasitics and [dict get $figures partial] with part of them; see $log"
        }
        foreach check {setup hold} {
            set value [dict get $figures $check]
            if {[dict get $worst $check] eq "" || $value < [lindex [dict get $worst $check] 0]} {
                dict set worst $check [list $value "$mode $corner"]
            }
            if {$value < 0} {
                lappend failed "$check $mode $corner"
            }
        }
        lappend rows [format "  %-6s %-6s %10.2f %10.2f %7d  %s" $mode $corner \
            [dict get $figures setup] [dict get $figures hold] [dict get $figures copies] [file join $given(-out) $name.rpt]]
    }
}

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
lassign [dict get $worst setup] setup setup_at
lassign [dict get $worst hold] hold hold_at
puts "check-flat-timing: $verdict worst setup $setup ps ($setup_at), worst hold $hold ps ($hold_at) (no negative slack)"
puts [format "  %-6s %-6s %10s %10s %7s  %s" mode corner setup_ps hold_ps copies paths]
puts [join $rows \n]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
