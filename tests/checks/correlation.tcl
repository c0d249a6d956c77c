#!/usr/bin/env tclsh
# usage: tclsh tests/checks/correlation.tcl LIMIT_PS GLOBAL_ROUTE_REPORT EXTRACTED [FIGURE]
# EXTRACTED is the sign-off report.json, read at FIGURE, or a flow report with a wns_ns line.

proc fail {message} {
    puts "check-correlation: FAIL (could not run) $message"
    exit 2
}

lassign $argv limit global_route extracted figure
if {![string is double -strict $limit] || $global_route eq "" || $extracted eq ""} {
    fail "usage: correlation.tcl LIMIT_PS GLOBAL_ROUTE_REPORT EXTRACTED \[FIGURE\]"
}
if {$figure eq ""} {
    set figure setup_slack_func_SS_ns
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "no report $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# the first wns_ns line is the worst setup slack at the slow corner, unclipped
proc flow_slack {path} {
    if {![regexp -line {^wns_ns\s+(\S+)\s*$} [read_text $path] -> value] || ![string is double -strict $value]} {
        fail "$path has no wns_ns line"
    }
    return $value
}

set routed [flow_slack $global_route]
if {[file extension $extracted] eq ".json"} {
    if {[catch {package require json}]} {
        fail "no Tcl json package to read $extracted"
    }
    if {[catch {json::json2dict [read_text $extracted]} report]} {
        fail "$extracted is not JSON: $report"
    }
    if {![dict exists $report figures $figure]} {
        fail "$extracted has no figure $figure (was the slack check run?)"
    }
    set final [dict get $report figures $figure]
    if {![string is double -strict $final]} {
        fail "$extracted gives $figure as '$final'"
    }
    set source "$figure of $extracted"
} else {
    set final [flow_slack $extracted]
    set source "wns_ns of $extracted"
}

set difference [expr {1000.0 * abs($routed - $final)}]
set verdict [expr {$difference <= $limit ? "PASS" : "FAIL"}]
puts [format "check-correlation: %s %.1f ps between global route and extraction (at most %s ps)" $verdict $difference $limit]
puts [format "  global route %+.3f ns (wns_ns of %s)" $routed $global_route]
puts [format "  extracted    %+.3f ns (%s)" $final $source]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
