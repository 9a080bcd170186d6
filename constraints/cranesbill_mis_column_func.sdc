# clocks
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan shift and the reset and clock gate bypasses are off in every instance
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0 in functional operation
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports {ch*_rb_*}]
set_load 0.010 [get_ports {fm_out_* ring_out_* ch*_scan_out[*]}]

# The column has no registers of its own, so every budget below counts from the clock's
# arrival at the clock pin of the instance behind the port. The values are the block's
# hand-off budgets, which count from that pin, so the feed's delay drops out at every corner.
# The port buffer lies inside the path and is paid from the block's slack.

# west and east: samples, range bins and scan chains of each channel
foreach channel {0 1 2 3} {
  set clk_pin [get_pins u_ch$channel/clk]
  set ring_pin [get_pins u_ch$channel/ring_clk]

  set_input_delay -clock clk -reference_pin $clk_pin -max 3.642 [get_ports ch${channel}_smp_*]
  set_input_delay -clock clk -reference_pin $clk_pin -min 1.715 [get_ports ch${channel}_smp_*]

  set_output_delay -clock clk -reference_pin $clk_pin -max 1.885 [get_ports ch${channel}_rb_*]
  set_output_delay -clock clk -reference_pin $clk_pin -min -0.742 [get_ports ch${channel}_rb_*]

  set clk_scan_in [get_ports [lmap bit {0 1 2 3 4 5 6 7} { string cat ch${channel}_scan_in\[$bit\] }]]
  set clk_scan_out [get_ports [lmap bit {0 1 2 3 4 5 6 7} { string cat ch${channel}_scan_out\[$bit\] }]]
  set_input_delay -clock clk -reference_pin $clk_pin -max 3.642 $clk_scan_in
  set_input_delay -clock clk -reference_pin $clk_pin -min 1.715 $clk_scan_in
  set_output_delay -clock clk -reference_pin $clk_pin -max 1.885 $clk_scan_out
  set_output_delay -clock clk -reference_pin $clk_pin -min -0.742 $clk_scan_out
  set_input_delay -clock ring_clk -reference_pin $ring_pin -max 3.329 [get_ports ch${channel}_scan_in\[8\]]
  set_input_delay -clock ring_clk -reference_pin $ring_pin -min 0.935 [get_ports ch${channel}_scan_in\[8\]]
  set_output_delay -clock ring_clk -reference_pin $ring_pin -max 2.665 [get_ports ch${channel}_scan_out\[8\]]
  set_output_delay -clock ring_clk -reference_pin $ring_pin -min -0.429 [get_ports ch${channel}_scan_out\[8\]]
}

# north: frame markers and ring into u_ch0
set_input_delay -clock clk -reference_pin [get_pins u_ch0/clk] -max 3.942 [get_ports {fm_in_*}]
set_input_delay -clock clk -reference_pin [get_pins u_ch0/clk] -min 1.715 [get_ports {fm_in_*}]
set_input_delay -clock ring_clk -reference_pin [get_pins u_ch0/ring_clk] -max 18.429 [get_ports {ring_in_*}]
set_input_delay -clock ring_clk -reference_pin [get_pins u_ch0/ring_clk] -min 0.935 [get_ports {ring_in_*}]

# south: frame markers and ring out of u_ch3
set_output_delay -clock clk -reference_pin [get_pins u_ch3/clk] -max 1.485 [get_ports {fm_out_*}]
set_output_delay -clock clk -reference_pin [get_pins u_ch3/clk] -min -0.742 [get_ports {fm_out_*}]
set_output_delay -clock ring_clk -reference_pin [get_pins u_ch3/ring_clk] -max 17.065 [get_ports {ring_out_*}]
set_output_delay -clock ring_clk -reference_pin [get_pins u_ch3/ring_clk] -min -0.429 [get_ports {ring_out_*}]

# resets
# Each channel's rst_n is asynchronous and is released through the synchronizer inside its
# instance. The bound of one clk period lets an assertion reach every flop it clears before
# the next edge. The zero input delay only gives the port a clock. No hold check applies to
# an asynchronous pin.
set_input_delay -clock clk 0.0 [get_ports {ch0_rst_n ch1_rst_n ch2_rst_n ch3_rst_n}]
set_max_delay -ignore_clock_latency 6.666 -from [get_ports {ch0_rst_n ch1_rst_n ch2_rst_n ch3_rst_n}]
set_false_path -hold -from [get_ports {ch0_rst_n ch1_rst_n ch2_rst_n ch3_rst_n}]
# Each channel's ring_rst_n likewise on ring_clk, bounded by the ring_clk period.
set_input_delay -clock ring_clk 0.0 [get_ports {ch0_ring_rst_n ch1_ring_rst_n ch2_ring_rst_n ch3_ring_rst_n}]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {ch0_ring_rst_n ch1_ring_rst_n ch2_ring_rst_n ch3_ring_rst_n}]
set_false_path -hold -from [get_ports {ch0_ring_rst_n ch1_ring_rst_n ch2_ring_rst_n ch3_ring_rst_n}]
