#!/usr/bin/env tclsh
# usage: tclsh flow/tech/cell_lists.tcl TECH_DIR [CORNER]

lassign $argv tech_dir corner
if {$tech_dir eq ""} {
    puts stderr "usage: cell_lists.tcl TECH_DIR \[CORNER\]"
    exit 2
}
if {$corner eq ""} {
    set corner SS
}
set threshold_groups {LVT RVT SLVT}

proc numbers {text} {
    regsub -all {[",\\]} $text " " text
    return [string trim $text]
}

# liberty reader
# Keeps what the rules need: pins, functions, sequential groups and the delay tables of each
# output. Tables are read as rows of the first index (input slew) over the second (load).
proc read_liberty {path} {
    set cells [dict create]
    set channel [open $path]
    set depth 0
    set cell ""
    set pin ""
    set table ""
    set rows {}
    while {[gets $channel line] >= 0} {
        set trimmed [string trim $line]
        if {$table ne ""} {
            if {[regexp {^index_1\s*\((.*)\)\s*;} $trimmed -> list]} {
                set slews [numbers $list]
            } elseif {[regexp {^index_2\s*\((.*)\)\s*;} $trimmed -> list]} {
                set loads [numbers $list]
            } elseif {[string match {"*} $trimmed]} {
                lappend rows [numbers $trimmed]
            } elseif {[string match "values*" $trimmed] && [string first \" $trimmed] >= 0} {
                lappend rows [numbers [string range $trimmed [string first \" $trimmed] end]]
            }
        }
        set opened [regexp -all {\{} $line]
        set closed [regexp -all {\}} $line]
        if {$opened && [regexp {^(\w+)\s*\((.*)\)\s*\{} $trimmed -> group name]} {
            set name [string trim $name "\" "]
            switch -- $group {
                cell {
                    set cell $name
                    dict set cells $cell [dict create kind logic pins {} area 0 tables {}]
                }
                pin {
                    if {$cell ne "" && $depth == 2} {
                        set pin $name
                        dict set cells $cell pins $pin [dict create direction "" function ""]
                    }
                }
                ff - latch {
                    dict set cells $cell kind $group
                }
                statetable {
                    dict set cells $cell kind state
                }
                cell_rise - cell_fall {
                    set table $pin
                    set rows {}
                }
            }
        }
        if {$cell ne "" && $table eq ""} {
            if {[regexp {^area\s*:\s*([0-9.eE+-]+)} $trimmed -> value]} {
                dict set cells $cell area $value
            } elseif {[regexp {^direction\s*:\s*(\w+)} $trimmed -> value] && $pin ne ""} {
                dict set cells $cell pins $pin direction $value
            } elseif {[regexp {^function\s*:\s*"(.*)"} $trimmed -> value] && $pin ne ""} {
                dict set cells $cell pins $pin function $value
            } elseif {[regexp {^capacitance\s*:\s*([0-9.eE+-]+)} $trimmed -> value] && $pin ne ""} {
                dict set cells $cell pins $pin capacitance $value
            } elseif {[regexp {^(clocked_on|next_state|clear|preset|enable|data_in)\s*:\s*"(.*)"} $trimmed -> key value]} {
                dict set cells $cell $key $value
            } elseif {[regexp {^clock_gating_integrated_cell\s*:} $trimmed]} {
                dict set cells $cell clock_gate 1
            }
        }
        incr depth [expr {$opened - $closed}]
        if {$table ne "" && $closed && [llength $rows] > 0} {
            dict update cells $cell entry {
                dict lappend entry tables [list $table $slews $loads $rows]
            }
            set table ""
        }
        if {$depth <= 2} {
            set pin ""
        }
        if {$depth <= 1} {
            set cell ""
        }
    }
    close $channel
    return $cells
}

# drive resistance and intrinsic delay
# The resistance is the slope of delay over load at 40 ps input slew, fitted on the lower five loads
# where the tables are linear. The intrinsic delay is the corner of the table (least slew and load).
proc drive {entry} {
    set slopes {}
    set intrinsic {}
    foreach table [dict get $entry tables] {
        lassign $table pin slews loads rows
        set row [lindex $rows [lsearch -real -sorted -bisect $slews 40.0]]
        set count [expr {min(5, [llength $loads])}]
        set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
        for {set i 0} {$i < $count} {incr i} {
            set x [lindex $loads $i]
            set y [lindex $row $i]
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            set sxx [expr {$sxx + $x * $x}]
            set sxy [expr {$sxy + $x * $y}]
        }
        lappend slopes [expr {($count * $sxy - $sx * $sy) / ($count * $sxx - $sx * $sx)}]
        lappend intrinsic [lindex $rows 0 0]
    }
    if {[llength $slopes] == 0} {
        return {}
    }
    set mean_slope [expr {[tcl::mathop::+ {*}$slopes] / [llength $slopes]}]
    set mean_intrinsic [expr {[tcl::mathop::+ {*}$intrinsic] / [llength $intrinsic]}]
    return [list $mean_slope $mean_intrinsic]
}

# truth table of a combinational cell
proc function_key {entry} {
    set inputs {}
    set outputs {}
    dict for {pin info} [dict get $entry pins] {
        switch -- [dict get $info direction] {
            input {lappend inputs $pin}
            output {lappend outputs $pin [dict get $info function]}
        }
    }
    set inputs [lsort $inputs]
    set key [list $inputs]
    set complex [expr {[llength $outputs] > 2}]
    foreach {pin function} $outputs {
        set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]
        set expression [string map {* && & && + || | ||} $expression]
        set bits {}
        set ones 0
        set rows [expr {1 << [llength $inputs]}]
        for {set row 0} {$row < $rows} {incr row} {
            set index 0
            foreach input $inputs {
                set v($input) [expr {($row >> $index) & 1}]
                incr index
            }
            set bit [expr "($expression) ? 1 : 0"]
            lappend bits $bit
            incr ones $bit
        }
        lappend key $pin [join $bits ""]
        # a plain gate (inverter, buffer, and, or, nand, nor) has exactly one input row that sets
        # it apart from the others
        if {$rows > 2 && $ones != 1 && $ones != $rows - 1} {
            set complex 1
        }
    }
    return [list $key $complex]
}

set cells [dict create]
foreach group $threshold_groups {
    foreach path [lsort [glob $tech_dir/lib/$corner/asap7sc7p5t_*_${group}_*.lib]] {
        dict for {name entry} [read_liberty $path] {
            dict set entry threshold $group
            dict set cells $name $entry
        }
    }
}

# classify
set barred [dict create]
set synthesis_barred [dict create]
set clock_cells {}
set groups [dict create]
set inverter_tau [dict create]
dict for {name entry} $cells {
    set group [dict get $entry threshold]
    set kind [dict get $entry kind]
    if {$kind eq "logic"} {
        lassign [function_key $entry] key complex
        lassign [drive $entry] resistance intrinsic
        if {$resistance eq ""} {
            continue
        }
        dict set cells $name resistance $resistance
        dict set cells $name intrinsic $intrinsic
        dict set cells $name complex $complex
        dict lappend groups [list $group $key] $name
        if {[lindex $key 0] eq "A" && [lindex $key 2] in {01 10}} {
            set tau [expr {$resistance * [dict get $entry pins A capacitance]}]
            dict set cells $name tau $tau
            if {[lindex $key 2] eq "01"} {
                dict set cells $name buffer 1
            } else {
                dict set cells $name inverter 1
                dict lappend inverter_tau $group $tau
            }
        }
    }
}

# rule delay_cell
# A buffer exists for its gain. Its stage gain is the time constant of an inverter (drive
# resistance times input capacitance, the median over the group's inverters) over its own; one
# below 2 marks a cell that is built for its delay, whose weak output makes a repaired path hang
# on the wire behind it.
set weakest_buffer [dict create]
dict for {name entry} $cells {
    if {[dict exists $entry buffer]} {
        set group [dict get $entry threshold]
        set taus [lsort -real [dict get $inverter_tau $group]]
        set median [lindex $taus [expr {[llength $taus] / 2}]]
        set gain [expr {$median / [dict get $entry tau]}]
        dict set cells $name gain $gain
        if {$gain < 2.0} {
            dict set barred $name delay_cell
        } elseif {![dict exists $weakest_buffer $group] || [dict get $entry resistance] > [dict get $weakest_buffer $group]} {
            dict set weakest_buffer $group [dict get $entry resistance]
        }
    }
}

# rule weakest_complex
# For each function of two or more logic levels (and-or, or-and, their inversions, majority,
# exclusive or, adders) that has several drives, the weakest is barred. Its stacked output
# network is the slowest to charge a routed wire, so it is the cell that misses slew and gets
# resized after placement.
dict for {key names} $groups {
    if {[llength $names] < 2 || ![dict get $cells [lindex $names 0] complex]} {
        continue
    }
    set weakest [lindex [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap name $names {
        list $name [dict get $cells $name resistance]
    }]]] 0]
    dict set barred $weakest weakest_complex
}

# sequential rules
set scan_outputs [dict create]
dict for {name entry} $cells {
    if {[dict get $entry kind] eq "ff" && [dict exists $entry next_state]} {
        set data {}
        dict for {pin info} [dict get $entry pins] {
            if {[dict get $info direction] eq "input" && $pin ne [dict get $entry clocked_on]
                    && [regexp "\\m$pin\\M" [dict get $entry next_state]]} {
                lappend data $pin
            }
        }
        dict set cells $name data_pins $data
        set outputs [lsort [lmap {pin info} [dict get $entry pins] {
            expr {[dict get $info direction] eq "output" ? "$pin=[dict get $info function]" : [continue]}
        }]]
        dict set cells $name outputs $outputs
        if {[llength $data] > 1} {
            dict set scan_outputs [list [dict get $entry threshold] [dict get $entry clocked_on] $outputs] 1
        }
    }
}
dict for {name entry} $cells {
    switch -- [dict get $entry kind] {
        latch {
            # rule latch
            # the design is edge-triggered, and a scan lock-up latch is placed by the stitching
            # script, which does not read this list
            dict set barred $name latch
        }
        ff {
            set asynchronous [expr {[dict exists $entry clear] || [dict exists $entry preset]}]
            if {[string match "!*" [dict get $entry clocked_on]]} {
                # rule falling_edge
                # every register of the design takes the rising edge of its clock
                dict set barred $name falling_edge
            } elseif {[llength [dict get $entry data_pins]] > 1} {
                # rule scan_flop, synthesis only
                # scan flip-flops come from the swap after the floorplan, never from synthesis,
                # so that every chain holds exactly the design's registers
                dict set synthesis_barred $name scan_flop
            } elseif {!$asynchronous} {
                # rule no_scan_twin
                # a plain register must have a scan flip-flop of the same clock edge and output
                # pins, so that the swap leaves the netlist's connections as they are
                set twin [list [dict get $entry threshold] [dict get $entry clocked_on] [dict get $entry outputs]]
                if {![dict exists $scan_outputs $twin]} {
                    dict set barred $name no_scan_twin
                }
            }
        }
        state {
            if {[dict exists $entry clock_gate]} {
                # rule clock_gate, synthesis only
                # clock gates are instantiated in the clock gate wrapper alone
                dict set synthesis_barred $name clock_gate
                lappend clock_cells $name
            }
        }
    }
}

# clock cells
# Buffers and inverters that are not delay cells. A driver weaker than twice the resistance of the
# weakest plain buffer leaves a clock net almost no load within the clock slew limit, so it is left out.
dict for {name entry} $cells {
    if {([dict exists $entry buffer] || [dict exists $entry inverter]) && ![dict exists $barred $name]} {
        if {[dict get $entry resistance] <= 2.0 * [dict get $weakest_buffer [dict get $entry threshold]]} {
            lappend clock_cells $name
        }
    }
}

# outputs
proc write_list {path names} {
    set channel [open $path w]
    foreach name [lsort -dictionary $names] {
        puts $channel $name
    }
    close $channel
}
write_list $tech_dir/dont_use.txt [dict keys $barred]
write_list $tech_dir/synth_dont_use.txt [dict keys $synthesis_barred]
write_list $tech_dir/clock_cells.txt $clock_cells

set channel [open $tech_dir/cell_rules.txt w]
puts $channel "cell\trule\tresistance_kohm\tintrinsic_ps\tgain"
foreach {name rule} [lsort -stride 2 -index 0 -dictionary [concat $barred $synthesis_barred]] {
    set entry [dict get $cells $name]
    set resistance [expr {[dict exists $entry resistance] ? [format %.3f [dict get $entry resistance]] : "-"}]
    set intrinsic [expr {[dict exists $entry intrinsic] ? [format %.1f [dict get $entry intrinsic]] : "-"}]
    set gain [expr {[dict exists $entry gain] ? [format %.2f [dict get $entry gain]] : "-"}]
    puts $channel "$name\t$rule\t$resistance\t$intrinsic\t$gain"
}
close $channel

puts "[dict size $cells] cells: [dict size $barred] barred, [dict size $synthesis_barred] barred in synthesis, [llength $clock_cells] clock cells"
