#!/usr/bin/env tclsh
# usage: tclsh flow/tech/layer_rc.tcl PLATFORM_DIR TECH_DIR [SOURCE]

lassign $argv platform_dir tech_dir source
if {$platform_dir eq "" || $tech_dir eq ""} {
    puts stderr "usage: layer_rc.tcl PLATFORM_DIR TECH_DIR \[SOURCE\]"
    exit 2
}

# layers of the technology
set lef [open [lindex [glob $platform_dir/lef/*_tech_*.lef] 0]]
set routing {}
set cuts {}
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(ROUTING|CUT)\s*;} $line -> type]} {
        if {$type eq "ROUTING"} {
            lappend routing $layer
        } else {
            lappend cuts $layer
        }
        set layer ""
    }
}
close $lef

# read a file of set_layer_rc commands
# The file runs in a safe interpreter that knows only the two commands of the table, so a source
# may be the platform's script or a fit written by the correlation run.
proc read_values {path} {
    set ::collected [dict create]
    set interpreter [interp create -safe]
    interp alias $interpreter set_layer_rc {} collect_layer
    interp alias $interpreter set_wire_rc {} ignore
    set channel [open $path]
    $interpreter eval [read $channel]
    close $channel
    interp delete $interpreter
    return $::collected
}
proc ignore {args} {}
proc collect_layer {args} {
    set object ""
    foreach {option value} $args {
        switch -- $option {
            -layer - -via {set object $value}
            -resistance {dict set ::collected $object resistance $value}
            -capacitance {dict set ::collected $object capacitance $value}
        }
    }
}

# platform values
# The platform's script holds the values of its own correlation for M1 to M7 and the vias. The
# extraction rules give the resistance of the layers above at their least width, which the power
# grid's drop analysis needs.
set values [read_values $platform_dir/setRC.tcl]
set rules [open $platform_dir/rcx_patterns.rules]
set text [read $rules]
close $rules
foreach {- number resistance} [regexp -all -inline -line {^Metal (\d+) RESOVER 0\n[^\n]*\n\S+ \S+ \S+ (\S+)} $text] {
    set name [lindex $routing [expr {$number - 1}]]
    if {$name ne "" && ![dict exists $values $name resistance] && $resistance > 0} {
        dict set values $name resistance $resistance
        dict set values $name origin rules
    }
}

# fitted values
# A fit against extraction replaces the platform's figure of every layer that it names.
if {$source ne "" && $source ne "platform"} {
    dict for {name fitted} [read_values $source] {
        dict for {key value} $fitted {
            dict set values $name $key $value
        }
        dict set values $name origin fit
    }
}

set output [open $tech_dir/layer_rc.tcl w]
foreach name [concat $routing $cuts] {
    if {![dict exists $values $name]} {
        continue
    }
    set command "set_layer_rc [expr {$name in $routing ? "-layer" : "-via"}] $name"
    foreach key {resistance capacitance} {
        if {[dict exists $values $name $key]} {
            append command " -$key [dict get $values $name $key]"
        }
    }
    puts $output $command
}
close $output

set origins [lmap name [dict keys $values] {
    expr {[dict exists $values $name origin] ? "$name [dict get $values $name origin]" : [continue]}
}]
puts "layer_rc.tcl: [dict size $values] layers and vias[expr {[llength $origins] ? ", [join $origins {, }]" : ""}]"
