set design $env(DESIGN)
set build_dir $env(BUILD_DIR)
set tech_dir $env(TECH_DIR)
set platform_dir $env(PLATFORM_DIR)
set reports $build_dir/reports
file mkdir $reports

set_thread_count $env(THREADS)

# libraries
# The first library sets the units (ps, fF), so a cell library leads and the memory, whose view is
# in ns, comes last. Threshold groups are read in the order of SYNTH_VT_ORDER.
set libraries {}
foreach group $env(SYNTH_VT_ORDER) {
    lappend libraries {*}[lsort [glob $tech_dir/lib/$env(SYNTH_CORNER)/asap7sc7p5t_*_${group}_*.lib]]
}
foreach macro $env(MACROS) {
    lappend libraries $tech_dir/lib/$env(SYNTH_CORNER)/$macro.lib
}
read_liberty $libraries

proc read_list {path} {
    set channel [open $path]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}
set_dont_use [concat [read_list $tech_dir/dont_use.txt] [read_list $tech_dir/synth_dont_use.txt]]

# wires
read_lef [glob $platform_dir/lef/*_tech_*.lef]
foreach group $env(SYNTH_VT_ORDER) {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_[string range $group 0 end-2]_1x_*.lef]
}
foreach macro $env(MACROS) {
    read_lef $platform_dir/lef/$macro.lef
}
flow_source $tech_dir/layer_rc.tcl

# sources
set sources {}
set includes {}
foreach word $env(RTL_FILES) {
    if {[regexp {^\+incdir\+(.*?)\+?$} $word -> folder]} {
        lappend includes $folder
    } elseif {$word ni $sources} {
        lappend sources $word
    }
}
set options [list -top $design]
foreach folder $includes {
    lappend options -include $folder
}
foreach box $env(BLACKBOXES) {
    lappend options -blackbox $box
}
foreach define $env(RTL_DEFINES) {
    lappend options -define $define
}
read_rtl {*}$options $sources

# registers as written
# signoff's rtl check pairs every register of the text with a flip-flop of its own polarity, so
# nothing is joined, dropped for being constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# unit hierarchy
# Modules stay as groups of cells while logic is optimised across their borders, so that the flat
# netlist names every cell after the unit that holds it.
set_keep_hierarchy -all -across

foreach sdc $env(SDC) {
  read_sdc -read_dir $env(SDC_READ_DIR) $sdc
}

# margin
# Synthesis aims at the fastest clock less SYNTH_MARGIN_PS, as a share of its period that holds
# for the slower clocks as well.
set shortest [tcl::mathfunc::min {*}[lmap clock [get_clocks *] {get_property $clock period}]]
set aim [expr {1.0 - double($env(SYNTH_MARGIN_PS)) / $shortest}]
set_layout_estimate -figures [list aim $aim leak_price $env(SYNTH_LEAK_PRICE)]
puts "synthesis aim: [format %.3f $aim] of the period ($shortest ps less $env(SYNTH_MARGIN_PS) ps)"

synthesize -effort $env(SYNTH_EFFORT) -stages $build_dir/stages

write_netlist -flat -paths $build_dir/synth.v
write_register_record -flat $reports/registers.tsv

report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_cell_usage > $reports/cell_usage.txt
report_check_types > $reports/synth_design_rules.txt

# cells by unit and threshold group
# The unit of a cell is the first part of its flat name, with the copies of a generate loop taken
# together. A black box counts as one cell.
set unit_cells [dict create]
set unit_flops [dict create]
set groups [dict create LVT 0 RVT 0 SLVT 0]
set total 0
set netlist [open $build_dir/synth.v]
set text [read $netlist]
close $netlist
foreach {- cell name} [regexp -all -inline -line {^\s*(\w+)\s+(\S+)\s*\(} $text] {
    if {$cell eq "module"} {
        continue
    }
    set name [string trimleft $name \\]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    regsub -all {\[\d+\]} $unit {[*]} unit
    set flop [expr {[string match DFF* $cell] || [string match SDF* $cell]}]
    dict incr unit_cells $unit
    dict incr unit_flops $unit $flop
    incr total
    switch -glob -- $cell {
        *_ASAP7_75t_L {dict incr groups LVT}
        *_ASAP7_75t_R {dict incr groups RVT}
        *_ASAP7_75t_SL {dict incr groups SLVT}
    }
}
set channel [open $reports/cells_by_unit.txt w]
puts $channel [format "%-28s %8s %8s %7s" unit cells flops share]
foreach unit [lsort -dictionary [dict keys $unit_cells]] {
    set cells [dict get $unit_cells $unit]
    set flops [dict get $unit_flops $unit]
    puts $channel [format "%-28s %8d %8d %6.1f%%" $unit $cells $flops [expr {100.0 * $cells / $total}]]
}
puts $channel [format "%-28s %8d" total $total]
close $channel

set results [open $reports/synth_results.txt]
regexp -line {^area\s+(\S+)} [read $results] -> area
close $results
set standard 0
foreach count [dict values $groups] {
    incr standard $count
}
set channel [open $reports/synth_summary.txt w]
puts $channel "design $design"
puts $channel "cells $total"
puts $channel "area_um2 $area"
dict for {group count} $groups {
    puts $channel "[string tolower $group]_share [format %.3f [expr {$standard ? double($count) / $standard : 0}]]"
}
puts $channel "ideal_clock_worst_slack_ps [format %.1f [worst_slack]]"
puts $channel "ideal_clock_total_negative_slack_ps [format %.1f [total_negative_slack]]"
puts $channel "aim [format %.3f $aim]"
close $channel
