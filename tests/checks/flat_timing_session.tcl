# one mode at one corner, run by tests/checks/flat_timing.tcl in the timer

proc setting {name} {
    if {![info exists ::env(FLAT_$name)]} {
        puts "flat timing: FLAT_$name is not set"
        exit 2
    }
    return $::env(FLAT_$name)
}

proc give_up {message} {
    puts "flat timing: $message"
    exit 2
}

set result [setting RESULT]
file delete $result
catch {suppress_msg 1212}

# libraries of the corner
foreach lib [setting LIBERTY] {
    read_liberty $lib
}

# both levels
# A timer that keeps a layout database needs the cell abstracts to link a netlist.
if {[info exists ::env(FLAT_LEFS)]} {
    foreach lef $::env(FLAT_LEFS) {
        read_lef $lef
    }
}
read_verilog [setting BLOCK_NETLIST]
read_verilog [setting TOP_NETLIST]
link_design [setting TOP]

# parasitics
# The divider is the file's own, since the extraction writes '|' where flat names hold a slash.
# The router's timer takes it from the file by itself.
proc read_parasitics {path args} {
    if {![file readable $path]} {
        give_up "no parasitics $path"
    }
    set channel [open $path]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*D_NET*" $line]} {
            break
        }
    }
    close $channel
    if {[info commands sta::set_path_divider] eq ""} {
        read_spef {*}$args $path
        return
    }
    sta::set_path_divider $divider
    read_spef {*}$args $path
    sta::set_path_divider /
}
read_parasitics [setting TOP_SPEF]
set copies {}
foreach instance [get_cells -quiet -filter "ref_name == [setting BLOCK]"] {
    set name [get_full_name $instance]
    read_parasitics [setting BLOCK_SPEF] -path $name
    lappend copies $name
}
if {![llength $copies]} {
    give_up "[setting TOP] holds no instance of [setting BLOCK]"
}

# A driver whose net reaches no load has no wire to annotate (an unread input port, or the
# carry output of an adder that nothing reads), so only drivers with loads are counted.
proc has_load {name} {
    set port [get_ports -quiet $name]
    set pin [expr {[llength $port] ? "" : [get_pins -quiet $name]}]
    if {![llength $port] && ![llength $pin]} {
        give_up "unannotated driver $name is neither a port nor a pin"
    }
    set net [expr {[llength $port] ? [get_nets -quiet -of_objects $port] : [get_nets -quiet -of_objects $pin]}]
    if {![llength $net]} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.?\n(.*?)Found (\d+) partially unannotated drivers\.?\n?(.*)$} \
        $annotation -> listed names partial_listed partial_names]} {
    give_up "unread annotation report: [string range $annotation 0 400]"
}
set unannotated 0
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {$name ne "" && [has_load $name]} {
        incr unannotated
    }
}
set partial 0
foreach name [split [string trim $partial_names] \n] {
    set name [string trim $name]
    if {$name ne "" && [has_load $name]} {
        incr partial
    }
}

# constraints as on the final layout
set ::clock_tree_built 1
# a mode's files, in the order that sign-off reads them
foreach file [split [setting SDC] ,] {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# The memories' derate is part of the block's own constraints, which the flat view does not read.
foreach {cell fraction} [setting DERATE] {
    set cells [get_lib_cells -quiet */$cell]
    if {[llength $cells]} {
        set_timing_derate -cell_delay -early [expr {1.0 - $fraction}] $cells
        set_timing_derate -cell_delay -late [expr {1.0 + $fraction}] $cells
    }
}

# slack
set slack [dict create]
foreach {check side} {setup max hold min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 2]
    if {![regexp {worst slack \w+ (-?[0-9.]+)} $text -> value]} {
        give_up "no $check slack: [string trim $text]"
    }
    dict set slack $check $value
}

set report [open [setting REPORT] w]
foreach {side count} {max 10 min 10} {
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count $count -fields {slew cap fanout} -digits 2]
    puts $report $text
}
puts $report $annotation
close $report

set channel [open $result w]
puts $channel "setup [dict get $slack setup]"
puts $channel "hold [dict get $slack hold]"
puts $channel "unannotated $unannotated"
puts $channel "partial $partial"
puts $channel "copies [llength $copies]"
close $channel
