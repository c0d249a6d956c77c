source [file join [file dirname [info script]] common.tcl]

# one view a session: with several corners loaded every view takes the slow clock-to-output
set view $::env(VIEW)
set stage $::env(ABSTRACT_STAGE)

read_db [file join $build_dir $stage.odb]

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
  exit
}

read_libraries $view

# the views' SDC has no driving cells, since the model would count the clock port's driver into
# every arc and the top would see it a second time
if {[info exists ::env(VIEWS_SDC)]} {
  set views_sdc $::env(VIEWS_SDC)
} else {
  set views_sdc [regsub {_func\.sdc$} [lindex $::env(SDC) 0] _views.sdc]
}
read_sdc $views_sdc
source [file join $tech_dir layer_rc.tcl]

if {[regexp {^[5-8]_} $stage]} {
  set_propagated_clock [all_clocks]
}
if {[file exists [file join $build_dir $stage.spef]]} {
  read_spef [file join $build_dir $stage.spef]
} elseif {[regexp {^[67]_} $stage]} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$view [file join $build_dir ${design}_$view.lib]
