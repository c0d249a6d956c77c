#!/usr/bin/env tclsh
# usage: tclsh tests/checks/slvt_share.tcl LIMIT_PCT LEF_DIR NETLIST...

proc fail {message} {
    puts "check-slvt: FAIL (could not run) $message"
    exit 2
}

lassign $argv limit lef_dir
set netlists [lrange $argv 2 end]
if {![string is double -strict $limit] || $lef_dir eq "" || ![llength $netlists]} {
    fail "usage: slvt_share.tcl LIMIT_PCT LEF_DIR NETLIST..."
}

# kit cells by threshold group and class
# The group follows the cell library that defines the master (asap7sc7p5t_28_SL for SLVT). Spacer
# and well-tap classes are the fillers, decaps and taps, which are physical only.
set groups {L LVT R RVT SL SLVT}
set kit [dict create]
foreach {suffix group} $groups {
    set paths [glob -nocomplain -directory $lef_dir asap7sc7p5t_*_${suffix}_*.lef]
    if {![llength $paths]} {
        fail "no $group cell LEF in $lef_dir"
    }
    foreach path $paths {
        set channel [open $path]
        set master ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
                dict set kit $master [list $group logic]
            } elseif {$master ne "" && [regexp {^\s*CLASS\s+CORE\s+(SPACER|WELLTAP)} $line]} {
                dict set kit $master [list $group physical]
            } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $master} {
                set master ""
            }
        }
        close $channel
    }
}

# instances of one netlist, DEF or flat Verilog
# Read line by line: a whole-file regular expression takes minutes on a DEF of this size.
proc read_instances {path} {
    if {![file readable $path]} {
        fail "no netlist $path"
    }
    set channel [open $path]
    set masters [dict create]
    set modules {}
    set design ""
    set section ""
    set declared -1
    set found 0
    set keywords {module input output inout wire reg assign supply0 supply1 tri endmodule}
    while {[gets $channel line] >= 0} {
        if {$section eq "components"} {
            if {[regexp {^\s*END\s+COMPONENTS} $line]} {
                set section done
            } elseif {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
                dict incr masters $master
                incr found
            }
        } elseif {$section eq "def"} {
            if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
                set section components
            }
        } elseif {$section eq "" && [regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> design]} {
            set section def
        } elseif {$section eq "" || $section eq "verilog"} {
            if {[regexp {^\s*module\s+([\w$]+)} $line -> name]} {
                lappend modules $name
                set section verilog
            } elseif {[regexp {^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master]
                    && $master ni $keywords} {
                dict incr masters $master
            }
        }
    }
    close $channel
    switch -- $section {
        verilog {
            if {[llength $modules] != 1} {
                fail "$path holds [llength $modules] modules, not one flat module"
            }
            set design [lindex $modules 0]
        }
        done {
            if {$found != $declared} {
                fail "$path declares $declared components and lists $found"
            }
        }
        default {
            fail "$path is neither a flat Verilog netlist nor a DEF with components"
        }
    }
    return [list $design $masters]
}

set designs [dict create]
foreach path $netlists {
    lassign [read_instances $path] design masters
    if {[dict exists $designs $design]} {
        fail "two netlists of $design"
    }
    dict set designs $design [dict create path $path masters $masters copies 0]
}

# copies of each design
# A netlist that instantiates another given design counts it once for each instance, so the top
# with six slice instances counts the slice netlist six times. A design placed by no other is a root.
proc copies {design} {
    global designs
    set total 0
    set placed 0
    dict for {parent entry} $designs {
        set count [expr {[dict exists $entry masters $design] ? [dict get $entry masters $design] : 0}]
        if {$count} {
            incr total [expr {$count * [copies $parent]}]
            incr placed
        }
    }
    return [expr {$placed ? $total : 1}]
}

set counted [dict create LVT 0 RVT 0 SLVT 0]
set total 0
dict for {design entry} $designs {
    set copies [copies $design]
    set own [dict create LVT 0 RVT 0 SLVT 0]
    set physical 0
    set other [dict create]
    dict for {master count} [dict get $entry masters] {
        if {[dict exists $kit $master]} {
            lassign [dict get $kit $master] group kind
            if {$kind eq "logic"} {
                dict incr own $group $count
            } else {
                incr physical $count
            }
        } elseif {![dict exists $designs $master]} {
            dict incr other $master $count
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $own]]
    if {!$cells} {
        fail "[dict get $entry path] holds no cell of the kit"
    }
    set line "  $design ([dict get $entry path]) x$copies: $cells cells, SLVT [dict get $own SLVT] ([format %.1f [expr {100.0 * [dict get $own SLVT] / $cells}]]%), LVT [dict get $own LVT], RVT [dict get $own RVT]; left out $physical fillers, taps and decaps"
    dict for {master count} $other {
        append line ", $count $master"
    }
    lappend report $line
    dict for {group count} $own {
        dict incr counted $group [expr {$count * $copies}]
    }
    incr total [expr {$cells * $copies}]
}

set share [expr {100.0 * [dict get $counted SLVT] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts "check-slvt: $verdict SLVT [format %.2f $share]% of $total cells (at most $limit%)"
puts [join $report \n]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
