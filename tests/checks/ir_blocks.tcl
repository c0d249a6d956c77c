# Static IR drop of a level whose hardened blocks draw their current at their own feed points.
# Run in the router: the level's database, its cells' powers from a sign-off run, each block's
# power spread evenly over the feed points of the block's own grid, and the level's sources.
# It prints one line 'check-ir-blocks: PASS|FAIL ...' and exits 0 on a pass, 1 on a fail, 2 when
# it cannot judge.

proc setting {name} {
    if {![info exists ::env(IR_$name)] || $::env(IR_$name) eq ""} {
        puts "check-ir-blocks: FAIL (IR_$name is not set)"
        exit 2
    }
    return $::env(IR_$name)
}

proc number {name} {
    set value [setting $name]
    if {![string is double -strict $value]} {
        puts "check-ir-blocks: FAIL (IR_$name is no number: $value)"
        exit 2
    }
    return $value
}

proc give_up {message} {
    puts "check-ir-blocks: FAIL (cannot judge: $message)"
    exit 2
}

proc read_lines {path} {
    if {![file readable $path]} {
        give_up "no file $path"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

# {NET {{layer x y} ...}} from a feed-points file: sources.NET = [ ["M5", x, y], ... ]
proc feed_points {path} {
    set points [dict create]
    set net ""
    foreach line [read_lines $path] {
        if {[regexp {^sources\.(\w+)\s*=} $line -> net]} {
            dict set points $net {}
            continue
        }
        if {$net ne "" && [regexp {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
            dict lappend points $net [list $layer $x $y]
        }
    }
    if {![dict size $points]} {
        give_up "no feed points in $path"
    }
    return $points
}

set db_file [setting DB]
set block_master [setting BLOCK]
set block_points [feed_points [setting BLOCK_FEEDS]]
set block_mw [number BLOCK_MW]
set block_drop_pct [number BLOCK_DROP_PCT]
set level_sources [feed_points [setting SOURCES]]
set powers_file [setting POWERS]
set rc_file [setting RC]
set volts [number VOLTS]
set level_limit [number LEVEL_LIMIT_PCT]
set all_limit [number ALL_LIMIT_PCT]
set source_size [number SOURCE_UM]

read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Sheet resistance of each routing layer from the kit's resistance a micron at its minimum width,
# and each cut's resistance; layers that the kit gives none take those of the highest one given.
set per_um [dict create]
set per_cut [dict create]
foreach line [read_lines $rc_file] {
    if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        dict set per_um $layer $value
    } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        dict set per_cut $layer $value
    }
}
if {![dict size $per_um] || ![dict size $per_cut]} {
    give_up "no layer resistances in $rc_file"
}
set last_sheet ""
set last_cut ""
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING"} {
        if {[dict exists $per_um $name]} {
            set last_sheet [expr {[dict get $per_um $name] * 1000.0 * [$layer getWidth] / double($dbu)}]
        }
        if {$last_sheet ne ""} {
            $layer setResistance $last_sheet
        }
    } elseif {[$layer getType] eq "CUT"} {
        if {[dict exists $per_cut $name]} {
            set last_cut [expr {[dict get $per_cut $name] * 1000.0}]
        }
        if {$last_cut ne ""} {
            $layer setResistance $last_cut
        }
    }
}

# one sink cell a net, with a pin of 0.1 um on the layer of the net's feed points, read as a LEF
set out [setting OUT]
file mkdir $out
set lef [file join $out ir_sinks.lef]
set channel [open $lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net_name type} {VDD POWER VSS GROUND} {
    if {![dict exists $block_points $net_name]} {
        give_up "the block has no feed points of $net_name"
    }
    set layer_name [lindex [dict get $block_points $net_name] 0 0]
    puts $channel "MACRO ir_sink_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
    puts $channel "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT\n      LAYER $layer_name ;\n        RECT 0 0 0.1 0.1 ;\n    END\n  END $net_name"
    puts $channel "END ir_sink_$net_name"
}
puts $channel "END LIBRARY"
close $channel
read_lef -library $lef
set sinks [dict create]
foreach net_name {VDD VSS} {
    set master [[ord::get_db] findMaster ir_sink_$net_name]
    if {$master eq "NULL"} {
        give_up "the sink cell of $net_name was not read"
    }
    dict set sinks $net_name $master
}

# each block instance: its power spread over the sinks of each net, at its feed points
set blocks 0
set sink_insts [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        give_up "[$inst getName] is not placed upright"
    }
    lassign [$inst getOrigin] ox oy
    incr blocks
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set points [dict get $block_points $net_name]
        set watts [expr {$block_mw / 1000.0 / [llength $points]}]
        set index 0
        foreach point $points {
            lassign $point layer x y
            set sink [odb::dbInst_create $block [dict get $sinks $net_name] "ir_sink_[$inst getName]_${net_name}_$index"]
            $sink setLocation [expr {$ox + round($x * $dbu) - $dbu / 20}] [expr {$oy + round($y * $dbu) - $dbu / 20}]
            $sink setPlacementStatus FIRM
            [$sink findITerm $net_name] connect $net
            dict lappend sink_insts $net_name [list $sink $watts]
            incr index
        }
    }
}
if {!$blocks} {
    give_up "no instance of $block_master"
}

# the level's own cells at their sign-off powers; the blocks draw at their sinks alone
set watts [dict create]
foreach line [lrange [read_lines $powers_file] 1 end] {
    set fields [split $line \t]
    if {[llength $fields] >= 6} {
        dict set watts [lindex $fields 0] [lindex $fields 5]
    }
}
if {![dict size $watts]} {
    give_up "no instance powers in $powers_file"
}
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $block_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    } elseif {[dict exists $watts $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
        incr powered
    }
}
foreach net_name {VDD VSS} {
    foreach item [dict get $sink_insts $net_name] {
        lassign $item sink value
        set_pdnsim_inst_power -inst [$sink getName] -power $value
    }
}

set worst_text ""
set result PASS
foreach net_name {VDD VSS} {
    set supply [expr {$net_name eq "VDD" ? $volts : 0.0}]
    set sources [file join $out $net_name.sources]
    set channel [open $sources w]
    foreach point [dict get $level_sources $net_name] {
        lassign $point layer x y
        puts $channel "$x,$y,$source_size,$supply"
    }
    close $channel
    foreach other [$block getNets] {
        if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
        if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
    set voltages [file join $out $net_name.voltage.csv]
    if {[catch {analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages} message]} {
        give_up "the solver stopped on $net_name: $message"
    }
    set worst 0.0
    set worst_at ""
    set worst_sink 0.0
    set read 0
    foreach line [lrange [read_lines $voltages] 1 end] {
        set fields [split $line ,]
        if {[llength $fields] < 6} {
            continue
        }
        lassign $fields name terminal layer x y voltage
        set drop [expr {abs($supply - $voltage)}]
        incr read
        if {$drop > $worst} {
            set worst $drop
            set worst_at "$name ($x, $y)"
        }
        if {[string match ir_sink_* $name] && $drop > $worst_sink} {
            set worst_sink $drop
        }
    }
    if {!$read} {
        give_up "no voltages in $voltages"
    }
    set level_pct [expr {100.0 * $worst / $volts}]
    set all_pct [expr {100.0 * $worst_sink / $volts + $block_drop_pct}]
    if {$level_pct > $level_limit || $all_pct > $all_limit} {
        set result FAIL
    }
    append worst_text [format "  %s: worst %.2f%% at %s (at most %s%%); at the block feed points %.2f%%, with the block's own %.2f%% %.2f%% (at most %s%%)\n" \
        $net_name $level_pct $worst_at $level_limit [expr {100.0 * $worst_sink / $volts}] $block_drop_pct $all_pct $all_limit]
}
puts "check-ir-blocks: $result $blocks blocks of $block_mw mW at [llength [dict get $block_points VDD]] and [llength [dict get $block_points VSS]] feed points each, $powered cells powered"
puts -nonewline $worst_text
exit [expr {$result eq "PASS" ? 0 : 1}]
