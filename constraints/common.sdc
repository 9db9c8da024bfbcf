# Clocks, ports and crossings

# Create the clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Derate for on-chip variation
# Cells and wires are derated by 5% either way at every corner, as the specification signs off with OCV.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive and load the ports
# Every neighbour is taken as a drive-4 buffer and 10 fF of load, the specification's assumption for all edges.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Count budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

# West: samples from the front end
set sample_inputs [get_ports {fe_valid fe_re[*] fe_im[*]}]
set_input_delay {*}$core_outside -max 3.9 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# East: corrected samples to the demodulator
set sample_outputs [get_ports {dm_valid dm_re[*] dm_im[*] dm_frame}]
set_output_delay {*}$core_outside -max 3.5 $sample_outputs
set_output_delay {*}$core_outside -min 0.0 $sample_outputs

# North: AHB-Lite slave and interrupt
# The fabric releases hresetn on an hclk edge, so it takes the bus budget and its release is timed as recovery and removal.
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$bus_outside -max 11.4 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$bus_outside -max 10.4 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# South: test controls
# The tester sets test_mode and bist_mode long before the clocks run, so half a core period outside is ample.
set static_inputs [get_ports {test_mode bist_mode}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $static_inputs
set_input_delay {*}$core_outside -min 0.0 $static_inputs

# South: scan chains
# scan_en and the chains are driven and strobed by the tester at shift speed, which leaves a quarter period outside.
# The tester times scan_en against core_clk, the clock of eight of the nine chains.
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_chain_inputs
set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
set_input_delay {*}$bus_outside -max [expr {0.25 * $bus_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus_outside -max [expr {0.25 * $bus_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[8]}]

# South: BIST result
# bist_done and bist_fail hold once set and are read by the tester, so half a core period outside is ample.
set bist_outputs [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $bist_outputs
set_output_delay {*}$core_outside -min 0.0 $bist_outputs

# Core reset
# core_rst_n is asynchronous and enters through the core reset synchronizer (directly to every core register in test_mode).
# Its wires to the reset pins are bounded by one core period and have no hold check, since its assertion has no clock.
set reset_pins [all_registers -async_pins]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_pins
set_false_path -hold -from [get_ports core_rst_n] -to $reset_pins

# Bus reset into the core
# The core takes hresetn through its own two-stage synchronizer, so only the wire to its reset pins is bounded, to one
# hclk period including the port budget. In test_mode the bypass feeds hresetn into the core logic, which is then timed
# as any other bus input.
set host_reset_pins [get_pins {u_host_reset.stage1*/RESET_B u_host_reset.stage2*/RESET_B}]
set_max_delay $bus_period -ignore_clock_latency -from [get_ports hresetn] -to $host_reset_pins
set_false_path -hold -from [get_ports hresetn] -to $host_reset_pins

# Command request
# The request toggle and the result acknowledge enter a two-stage synchronizer that takes any arrival, so only the wire is bounded.
set request_sync [get_pins u_regs.u_sync_core.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# Command word and configuration
# The bus holds these registers still from the request toggle until the acknowledge, and the core reads them only once the
# toggle is synchronized, so they need a bound and no hold check.
set command [get_cells {u_regs.command_q* u_regs.nco_step_q* u_regs.npss_config_q* u_regs.frame_offset_q* u_regs.start0_q* u_regs.start1_q* u_regs.cell_first_q* u_regs.cell_last_q*}]
set_max_delay $core_period -ignore_clock_latency -from $command -to [get_clocks core_clk]
set_false_path -hold -from $command -to [get_clocks core_clk]

# Acknowledge and completion
# The acknowledge and result toggles enter a two-stage synchronizer on hclk, so only the wire is bounded.
set toggle_sync [get_pins u_regs.u_sync_toggle.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $toggle_sync
set_false_path -hold -from [get_clocks core_clk] -to $toggle_sync

# Command error and result kind
# The core holds both bits from its toggle on, and the bus reads them only once that toggle is synchronized.
set answer [get_cells {u_regs.ack_error_q* u_regs.result_kind_q*}]
set_max_delay $core_period -ignore_clock_latency -from $answer -to [get_clocks hclk]
set_false_path -hold -from $answer -to [get_clocks hclk]

# Results copy
# The peaks and the best four hold still from the result toggle until the next start, and the bus copies them only once
# the toggle is synchronized.
set results [get_pins {u_regs.peak0_*_q*/D u_regs.peak1_*_q*/D u_regs.best_*_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $results
set_false_path -hold -from [get_clocks core_clk] -to $results

# Core ready and status
# core_ready, the busy flags and the Gray-coded phase enter a two-stage synchronizer on hclk, so only the wire is bounded.
set status_sync [get_pins u_regs.u_sync_status.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $status_sync
set_false_path -hold -from [get_clocks core_clk] -to $status_sync

# Scan enable into the bus domain
# The hclk chain and the bus clock gates take scan_en against core_clk. The tester holds scan_en still around every
# capture edge, so its wires are bounded by half a bus period and it has no hold check into hclk.
set_max_delay [expr {0.5 * $bus_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
