#!/usr/bin/env tclsh
# usage: tclsh flow/tech/libraries.tcl PLATFORM_DIR TECH_DIR

lassign $argv platform_dir tech_dir
if {$platform_dir eq "" || $tech_dir eq ""} {
    puts stderr "usage: libraries.tcl PLATFORM_DIR TECH_DIR"
    exit 2
}

set threshold_groups {LVT RVT SLVT}
set corners {WC SS TC TT BC FF}
set macros {fakeregfile_64x64}

# file templates of the platform
# The platform's make include names one dated release of each cell group. Taking the names from it
# keeps the flow on the same files as the platform and the sign-off run, where a folder may hold two.
set config [open $platform_dir/config.mk]
set text [string map [list "\\\n" " "] [read $config]]
close $config
set library_dir $platform_dir/lib/NLDM

foreach {kit_corner corner} $corners {
    if {![regexp -line "^export\\s+${kit_corner}_NLDM_LIB_FILES_T\\s*=(.*)\$" $text -> templates]} {
        puts stderr "no ${kit_corner}_NLDM_LIB_FILES_T in $platform_dir/config.mk"
        exit 1
    }
    set templates [string map [list {$(LIB_DIR)} $library_dir] $templates]
    file mkdir $tech_dir/lib/$corner
    foreach old [glob -nocomplain $tech_dir/lib/$corner/*.lib] {
        file delete $old
    }

    # cell groups, uncompressed
    foreach group $threshold_groups {
        foreach template $templates {
            set source [string map [list PLACEHOLDER [string range $group 0 end-2]] $template]
            if {![string match *_${corner}_* [file tail $source]]} {
                puts stderr "$source is not a $corner library"
                exit 1
            }
            set input [open $source rb]
            if {[file extension $source] eq ".gz"} {
                zlib push gunzip $input
                set target [file rootname [file tail $source]]
            } else {
                set target [file tail $source]
            }
            set output [open $tech_dir/lib/$corner/$target wb]
            fcopy $input $output
            close $input
            close $output
        }
    }

    # memories
    # The kit has a typical view only. It stands in every corner folder so that each folder is a
    # complete set, and the constraints derate its arcs by 10%.
    foreach macro $macros {
        file copy -force $library_dir/$macro.lib $tech_dir/lib/$corner/$macro.lib
    }

    puts "$corner: [llength [glob $tech_dir/lib/$corner/*.lib]] libraries"
}
