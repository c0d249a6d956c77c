source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
read_technology
read_def [file join $build_dir $stage.def]

save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} [file join $report_dir [regsub {^\d+_} $stage ""].png]
