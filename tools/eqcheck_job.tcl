# usage: tclsh tools/eqcheck_job.tcl DESIGN NETLIST WORK_DIR CLOCKS LIBRARIES THREADS

lassign $argv design netlist work_dir clocks libraries threads
set removed_ports {scan_out}
set constants {scan_en 0}
set ignored_cells {TAPCELL_* FILLER* DECAP*}

# netlist without the scan outputs
# The chains drive scan_out in the layout while the RTL ties it low, so the port leaves both sides
# and its driver becomes an internal wire.
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text [string first "module $design" $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $removed_ports {
    regsub -all "\\m$port\\M\\s*,\\s*" $header "" header
    regsub -all ",\\s*\\m$port\\M(\\s*\\))" $header {\1} header
    regsub -line "^(\\s*)output(\\s+(?:\\\[\[^\]\]+\\\]\\s*)?$port\\s*;)" $body {\1wire\2} body
}
file mkdir $work_dir/in
set channel [open $work_dir/in/netlist.v w]
puts -nonewline $channel $header$body
close $channel

# reference findings
# Where the text leaves values open, an x of the reference may take any value that serves.
set golden_x free
if {[file exists $work_dir/in/findings.txt]} {
    set channel [open $work_dir/in/findings.txt]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} {
            set golden_x dont_care
        }
    }
    close $channel
}

proc yaml_list {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/reference.v', 'in/reference.v.boxes']}
puts $job {  - ['in/netlist.v', 'in/reference.v.boxes']}
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: [yaml_list $libraries]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $clocks]"
puts $job "constants: {[join [lmap {name value} $constants {string cat "$name: $value"}] {, }]}"
puts $job "ignored_cells: [yaml_list $ignored_cells]"
if {[llength $clocks] > 1} {
    # the crossings between the clocks are the domain of the crossing check, not of this proof
    puts $job "control_rule: off"
}
if {[file isdirectory $work_dir/in/stages]} {
    puts $job "hints: \['in/stages'\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
