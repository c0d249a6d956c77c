source [file join [file dirname [info script]] defaults_back.tcl]
source [file join [file dirname [info script]] common.tcl]

open_stage 6_route {SS FF} 1

filler_placement $finish(fill_cells)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $report_dir grid_$net.rpt]
}

write_verilog -remove_cells [physical_cells] [file join $build_dir final.v]

# the database and DEF go out before extraction, which drops the router's patches
save_stage 7_final

# picture, drawn by the open tool since the router draws none
set ::env(STAGE) 7_final
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -exit -no_init -no_splash -threads $::env(THREADS) [file join $flow_dir scripts picture.tcl] \
  > [file join $report_dir picture.log] 2>@1

stream_gds 7_final.def final.gds gds.log

# Extraction refuses a layout with shorts; the report then says so and no SPEF is written.
if {[catch {extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]} message]} {
  write_report final.rpt "extraction_failed $message\n"
} else {
  write_spef [file join $build_dir 7_final.spef]
  read_spef [file join $build_dir 7_final.spef]
  read_constraints
  read_spef [file join $build_dir 7_final.spef]
  write_timing_report final.rpt
}
