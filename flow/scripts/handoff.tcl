source [file join [file dirname [info script]] defaults_back.tcl]

set level $::env(LEVEL)
set output $::env(OUTPUT)

read_db $::env(DATABASE)

# netlists
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $finish(physical_cells) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical [file join $output $level.v]
write_verilog -include_pwr_gnd [file join $output $level.pg.v]

# parasitics
# The kit's rules hold a single model, so one extraction is written out for every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RULES)
foreach corner $::env(CORNERS) {
  write_spef [file join $output ${level}_$corner.spef]
}
