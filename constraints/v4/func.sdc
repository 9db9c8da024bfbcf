# Functional mode, release 4.0: core_clk at 130 MHz

set core_period 7.692
set bus_period 20.833

# Hold test and BIST off
# Scan and BIST controls are static and low in normal operation, so their muxes and gate enables are tied here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] .. common.sdc]
source [file join [file dirname [info script]] port_budgets.sdc]
