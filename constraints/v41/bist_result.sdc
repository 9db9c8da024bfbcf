# ECO 2: the BIST result into hclk
# Read after each mode's own constraints. bist_done and bist_fail each enter a two-stage synchronizer on hclk, so
# only the wire is bounded, as for the core status. The first stages are the hclk registers whose data the two BIST
# result registers reach through buffers and inverters, found by query, since synthesis and placement may put an
# inverter pair on either wire.
set eco2_core_period [get_property [get_clocks core_clk] period]
set eco2_flags [get_pins -of_objects [get_cells {u_bist.bist_done$* u_bist.bist_fail$*}] -filter "direction == output"]
set eco2_bus_data {}
foreach pin [all_registers -clock hclk -data_pins] {
  dict set eco2_bus_data [get_full_name $pin] 1
}
set eco2_first_stages {}
set eco2_drivers $eco2_flags
while {[llength $eco2_drivers] > 0} {
  set eco2_next {}
  foreach driver $eco2_drivers {
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $eco2_bus_data [get_full_name $pin]]} {
        lappend eco2_first_stages $pin
      } elseif {[string match sg13g2_buf_* [get_property $cell ref_name]] || [string match sg13g2_inv_* [get_property $cell ref_name]]} {
        lappend eco2_next {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  set eco2_drivers $eco2_next
}
if {[llength $eco2_first_stages] != 2} {
  error "bist_result.sdc: [llength $eco2_first_stages] hclk registers take the BIST result, not 2"
}
set_max_delay $eco2_core_period -ignore_clock_latency -from [get_clocks core_clk] -to $eco2_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $eco2_first_stages
