set core_period 10000
set fab_period 10000

# every register shifts its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
