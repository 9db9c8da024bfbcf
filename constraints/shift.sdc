# Scan shift and capture mode

set core_period 40.0
set bus_period 40.0

# Hold the test controls
# The tester shifts and captures with test_mode high, which bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free so that capture is timed at the shift clocks as well, together with scan_en's own paths into
# every scan flop and clock gate. The bin adder's observation registers, the reset bypass and the clock-gate enables
# are used only in capture.
# BIST stays off while the chains shift and capture.
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] common.sdc]
