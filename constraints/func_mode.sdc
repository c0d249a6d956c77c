# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# functional mode keeps the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]
