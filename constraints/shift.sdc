# Scan shift mode

set core_period 40.0
set bus_period 40.0

# Hold the shift controls
# The tester shifts with test_mode and scan_en high, which bypasses both reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# BIST stays off while the chains shift.
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] common.sdc]
