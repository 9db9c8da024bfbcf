# Release 4.0: test, scan and BIST port budgets in ns
# Sourced by func.sdc and bist.sdc after the common constraints. The tester and the neighbours do not change with the
# 130 MHz grade, so the budgets that release 3.0 gave as fractions of its 8.695 ns core period keep their figures in
# ns: half of it (4.3475 ns) outside test_mode, bist_mode, bist_done and bist_fail, and a quarter (2.17375 ns) outside
# scan_en and the core clock's chains. Each set_input_delay and set_output_delay below replaces the common one.
set port_period 8.695
set_input_delay {*}$core_outside -max [expr {0.5 * $port_period}] $static_inputs
set_input_delay {*}$core_outside -max [expr {0.25 * $port_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {0.25 * $port_period}] $core_chain_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * $port_period}] $core_chain_outputs
set_output_delay {*}$core_outside -max [expr {0.5 * $port_period}] $bist_outputs
