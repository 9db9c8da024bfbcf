# SRAM BIST mode, release 4.0: core_clk at 130 MHz

set core_period 7.692
set bus_period 20.833

# Hold the BIST controls
# The March test runs at speed with bist_mode high and scan off, and every clock gate is open.
set_case_analysis 1 [get_ports bist_mode]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. common.sdc]
source [file join [file dirname [info script]] port_budgets.sdc]
