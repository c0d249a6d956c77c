source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts scan.tcl]

read_technology
read_libraries SS
read_verilog $::env(NETLIST)
link_design $design
apply_constraints

# area that placement starts from: every plain flop counted as its scan twin
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [find_master [lindex $twin 0]]
    set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    if {[lindex $twin 1]} {
      set inverter [find_master $scan(inverter)]
      set area [expr {$area + [microns [$inverter getWidth]] * [microns [$inverter getHeight]]}]
    }
  }
  set scan_area [expr {$scan_area + $area}]
}
puts [format "floorplan: cells %.1f um2, with scan twins %.1f um2, %d macros %.1f um2" \
  $cell_area $scan_area $macro_count $macro_area]

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $flow(site)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

source [file join $flow_dir scripts $floorplan(plan)]

set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

stage_hook floorplan
swap_scan_flops
save_stage 2_floorplan
