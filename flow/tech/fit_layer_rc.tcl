# usage: env PLATFORM_DIR=... TECH_DIR=... DEF=routed.def [LEFS=...] [OUTPUT=...] [MEASURED=...]
#        [LAYERS=...] [BASE=...] openroad -exit flow/tech/fit_layer_rc.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform_dir [setting PLATFORM_DIR]
set tech_dir [setting TECH_DIR]
set def [setting DEF]
if {$platform_dir eq "" || $def eq ""} {
    puts stderr "fit_layer_rc.tcl: PLATFORM_DIR and DEF must be set"
    exit 2
}
set output [setting OUTPUT [file join $tech_dir layer_rc_fitted.tcl]]
set measured [setting MEASURED [file rootname $output].tsv]
set chosen [setting LAYERS]
set base [setting BASE]

# a layer must carry this share of the routed length to get a figure of its own
set least_share 0.01

# layout
read_lef [lindex [glob $platform_dir/lef/*_tech_*.lef] 0]
foreach group {L SL R} {
    read_lef [lindex [glob $platform_dir/lef/asap7sc7p5t_28_${group}_1x_*.lef] 0]
}
foreach lef [setting LEFS] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# extraction
# Resistors are not merged, so each one belongs to one wire segment or one via. Merging only adds
# resistors in series, so the net totals are those of a default run.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -max_res 0 -no_merge_via_res

# wire segments of each net
# The decoder numbers every shape of a wire. A segment's length is the centre line between two
# points on one layer, which is the length that the router and the estimate both count.
set decoder [odb::dbWireDecoder]
proc segments {wire} {
    global decoder
    $decoder begin $wire
    set previous {}
    set shapes [dict create]
    set points [dict create]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            set previous [dict get $points [$decoder getJunctionValue]]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[llength $previous]} {
                lassign $previous px py
                dict set shapes $id [list [[$decoder getLayer] getName] [expr {abs($x - $px) + abs($y - $py)}]]
            }
            set previous [list $x $y]
            dict set points $id $previous
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            dict set shapes $id {via 0}
            dict set points $id $previous
        } else {
            dict set points $id $previous
        }
    }
    return $shapes
}

proc add {name key value} {
    upvar $name totals
    if {[dict exists $totals $key]} {
        set value [expr {[dict get $totals $key] + $value}]
    }
    dict set totals $key $value
}

# totals by layer
# A resistor's capacitance is its share of the net's ground and coupling capacitance, so the
# totals of a layer hold every capacitance that its wires see.
set length [dict create]
set resistance [dict create]
set capacitance [dict create]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    incr nets
    set shapes [segments $wire]
    foreach segment [$net getRSegs] {
        set id [$segment getShapeId]
        set layer other
        set run 0
        if {[dict exists $shapes $id]} {
            lassign [dict get $shapes $id] layer run
        }
        add length $layer $run
        add resistance $layer [$segment getResistance]
        add capacitance $layer [$segment getCapacitance 0 1.0]
    }
}
if {!$nets || ![dict size $length]} {
    puts stderr "fit_layer_rc.tcl: $def holds no routed signal net"
    exit 1
}

# every routing layer up to the highest that carries wire, so that an empty one is listed too
set highest 0
foreach layer [dict keys $length] {
    if {$layer ni {via other}} {
        set highest [expr {max($highest, [[[ord::get_db_tech] findLayer $layer] getRoutingLevel])}]
    }
}
set layers {}
set routed 0
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $highest} {
        set name [$layer getName]
        lappend layers $name
        if {![dict exists $length $name]} {
            dict set length $name 0
        }
        incr routed [dict get $length $name]
    }
}
set all_r [tcl::mathop::+ {*}[dict values $resistance]]
set all_c [tcl::mathop::+ {*}[dict values $capacitance]]

# measurement, in kOhm/um and fF/um as the libraries state them
set channel [open $measured w]
puts $channel "layer\twire_um\tlength_share\tresistance_kohm_per_um\tcapacitance_ff_per_um\tresistance_share\tcapacitance_share\tfitted"
set fitted [dict create]
foreach layer [concat $layers via other] {
    set r_share [expr {[dict exists $resistance $layer] ? [dict get $resistance $layer] / $all_r : 0.0}]
    set c_share [expr {[dict exists $capacitance $layer] ? [dict get $capacitance $layer] / $all_c : 0.0}]
    if {$layer in {via other}} {
        puts $channel [format "%s\t-\t-\t-\t-\t%.4f\t%.4f\t-" $layer $r_share $c_share]
        continue
    }
    set microns [expr {[dict get $length $layer] / $dbu}]
    set share [expr {double([dict get $length $layer]) / $routed}]
    if {$microns <= 0} {
        puts $channel [format "%s\t0.0\t0.0000\t-\t-\t%.4f\t%.4f\tshort" $layer $r_share $c_share]
        continue
    }
    set r [expr {[dict get $resistance $layer] / 1000.0 / $microns}]
    set c [expr {[dict get $capacitance $layer] / $microns}]
    if {$chosen ne "" && $layer ni $chosen} {
        set state excluded
    } elseif {$share < $least_share} {
        set state short
    } else {
        set state yes
        dict set fitted $layer [list $r $c]
    }
    puts $channel [format "%s\t%.1f\t%.4f\t%.5e\t%.5e\t%.4f\t%.4f\t%s" $layer $microns $share $r $c $r_share $c_share $state]
}
close $channel

# fitted table
# Rows of the base table for layers that this layout does not fit are kept, so the top can add
# the layers above the slice to the slice's fit.
set lines {}
if {$base ne ""} {
    set channel [open $base]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc\s+-layer\s+(\S+)} $line -> layer] && ![dict exists $fitted $layer]} {
            lappend lines $line
        }
    }
    close $channel
}
dict for {layer values} $fitted {
    lassign $values r c
    lappend lines [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer $r $c]
}
set channel [open $output w]
puts $channel [join [lsort -dictionary $lines] \n]
close $channel

puts "fit_layer_rc.tcl: [dict size $fitted] layers fitted from $nets nets of $def"
