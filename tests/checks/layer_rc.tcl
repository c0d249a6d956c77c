#!/usr/bin/env tclsh
# usage: tclsh tests/checks/layer_rc.tcl LIMIT_PCT TABLE LEVEL=MEASURED.tsv...

proc fail {message} {
    puts "check-layer-rc: FAIL (could not run) $message"
    exit 2
}

lassign $argv limit table
set measurements [lrange $argv 2 end]
if {![string is double -strict $limit] || $table eq "" || ![llength $measurements]} {
    fail "usage: layer_rc.tcl LIMIT_PCT TABLE LEVEL=MEASURED.tsv..."
}

# table of the flow
# It is read in a safe interpreter that knows only set_layer_rc, as the flow's generator reads it.
proc collect {args} {
    set layer ""
    set values {}
    foreach {option value} $args {
        switch -- $option {
            -layer {set layer $value}
            -resistance - -capacitance {dict set values [string range $option 1 end] $value}
        }
    }
    if {$layer ne ""} {
        dict set ::rows $layer $values
    }
}
proc ignore {args} {}
if {![file readable $table]} {
    fail "no table $table"
}
set rows [dict create]
set interpreter [interp create -safe]
$interpreter alias set_layer_rc collect
$interpreter alias set_wire_rc ignore
set channel [open $table]
if {[catch {$interpreter eval [read $channel]} message]} {
    fail "$table: $message"
}
close $channel
interp delete $interpreter

# judge each fitted layer once, at the first level that fits it
set judged [dict create]
set lines {}
set worst ""
set worst_error -1.0
foreach entry $measurements {
    if {![regexp {^([^=]+)=(.+)$} $entry -> level path]} {
        fail "argument $entry is not LEVEL=MEASURED.tsv"
    }
    if {![file readable $path]} {
        fail "no measurement $path"
    }
    set channel [open $path]
    set header [split [gets $channel] \t]
    set expected {layer wire_um length_share resistance_kohm_per_um capacitance_ff_per_um resistance_share capacitance_share fitted}
    if {$header ne $expected} {
        fail "$path has the columns {$header}"
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != [llength $expected]} {
            fail "$path: line '$line' has [llength $fields] fields"
        }
        lassign $fields layer microns share r c r_share c_share fitted
        if {$fitted ni {yes short excluded -}} {
            fail "$path: line '$line' has no known fit state"
        }
        if {$layer eq "other"} {
            # resistors that match no wire segment or via leave the layer totals incomplete
            if {$r_share > 0.01 || $c_share > 0.01} {
                fail "$level: [format %.1f [expr {100 * $c_share}]]% of the capacitance and [format %.1f [expr {100 * $r_share}]]% of the resistance belong to no wire segment"
            }
            continue
        }
        if {$layer eq "via"} {
            continue
        }
        if {$fitted ne "yes" || [dict exists $judged $layer]} {
            if {[dict exists $judged $layer]} {
                set reason "judged at [dict get $judged $layer]"
            } else {
                set reason [dict get {short "too little wire" excluded "left to another level"} $fitted]
            }
            lappend lines [format "  %-10s %-4s %9.1f %6.2f%%   not judged, %s" $level $layer $microns [expr {100 * $share}] $reason]
            continue
        }
        if {![dict exists $rows $layer resistance] || ![dict exists $rows $layer capacitance]} {
            fail "$table gives no resistance and capacitance for $layer, which carries [format %.1f [expr {100 * $share}]]% of the wire of $level"
        }
        dict set judged $layer $level
        set line [format "  %-10s %-4s %9.1f %6.2f%%" $level $layer $microns [expr {100 * $share}]]
        foreach key {resistance capacitance} extracted [list $r $c] {
            set value [dict get $rows $layer $key]
            set error [expr {100.0 * ($value - $extracted) / $extracted}]
            append line [format "  %11.4e %11.4e %+7.1f%%" $value $extracted $error]
            if {abs($error) > $worst_error} {
                set worst_error [expr {abs($error)}]
                set worst [format "%s %s %+.1f%%" $layer $key $error]
            }
        }
        lappend lines $line
    }
    close $channel
}
if {![dict size $judged]} {
    fail "no layer carries enough wire for a figure"
}

set verdict [expr {$worst_error <= $limit ? "PASS" : "FAIL"}]
puts "check-layer-rc: $verdict worst $worst against extraction (at most $limit%)"
puts [format "  %-10s %-4s %9s %7s  %11s %11s %8s  %11s %11s %8s" level layer wire_um share \
    "R table" "R extracted" error "C table" "C extracted" error]
puts [join $lines \n]
puts "  resistance in kOhm/um, capacitance in fF/um"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
