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

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [get_ports {ch*_rb_*}]
set_load 0.010 [get_ports {fm_out_* ring_out_* ch*_scan_out[*]}]

# The block's hand-off budgets, which count from an ideal edge at its clock pin, are applied
# at the column's ports unchanged. The feed's delay therefore lands in the column's own
# port paths, which makes setup at inputs and hold at outputs pessimistic by that delay.

# west: samples
set_input_delay -clock clk -max 3.642 [get_ports {ch*_smp_*}]
set_input_delay -clock clk -min 1.715 [get_ports {ch*_smp_*}]

# east: range bins
set_output_delay -clock clk -max 1.885 [get_ports {ch*_rb_*}]
set_output_delay -clock clk -min -0.742 [get_ports {ch*_rb_*}]

# north and south: frame markers
set_input_delay -clock clk -max 3.942 [get_ports {fm_in_*}]
set_input_delay -clock clk -min 1.715 [get_ports {fm_in_*}]
set_output_delay -clock clk -max 1.485 [get_ports {fm_out_*}]
set_output_delay -clock clk -min -0.742 [get_ports {fm_out_*}]

# north and south: ring
set_input_delay -clock ring_clk -max 18.429 [get_ports {ring_in_*}]
set_input_delay -clock ring_clk -min 0.935 [get_ports {ring_in_*}]
set_output_delay -clock ring_clk -max 17.065 [get_ports {ring_out_*}]
set_output_delay -clock ring_clk -min -0.429 [get_ports {ring_out_*}]

# east: scan chains 0 to 7 on clk, chain 8 on ring_clk
set chains [get_ports {ch*_scan_in[0] ch*_scan_in[1] ch*_scan_in[2] ch*_scan_in[3] ch*_scan_in[4] ch*_scan_in[5] ch*_scan_in[6] ch*_scan_in[7]}]
set_input_delay -clock clk -max 3.642 $chains
set_input_delay -clock clk -min 1.715 $chains
set chains [get_ports {ch*_scan_out[0] ch*_scan_out[1] ch*_scan_out[2] ch*_scan_out[3] ch*_scan_out[4] ch*_scan_out[5] ch*_scan_out[6] ch*_scan_out[7]}]
set_output_delay -clock clk -max 1.885 $chains
set_output_delay -clock clk -min -0.742 $chains
set_input_delay -clock ring_clk -max 3.329 [get_ports {ch*_scan_in[8]}]
set_input_delay -clock ring_clk -min 0.935 [get_ports {ch*_scan_in[8]}]
set_output_delay -clock ring_clk -max 2.665 [get_ports {ch*_scan_out[8]}]
set_output_delay -clock ring_clk -min -0.429 [get_ports {ch*_scan_out[8]}]

# test controls
# scan_en and test_mode are left free, so that placement and repair see the shift paths.
# Both change only between shift and capture, so they are timed from the clk edge with no
# external delay, and their hold is not checked.
set_input_delay -clock clk 0.0 [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# resets
# Each channel's rst_n is asynchronous and is released through the block's synchronizer.
# One clk period bounds the assertion to the block's pin, and no hold check applies.
set_input_delay -clock clk 0.0 [get_ports {ch?_rst_n}]
set_max_delay -ignore_clock_latency 6.666 -from [get_ports {ch?_rst_n}]
set_false_path -hold -from [get_ports {ch?_rst_n}]
# Each ring_rst_n likewise on ring_clk, bounded by the ring_clk period.
set_input_delay -clock ring_clk 0.0 [get_ports {ch*_ring_rst_n}]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {ch*_ring_rst_n}]
set_false_path -hold -from [get_ports {ch*_ring_rst_n}]

# clock domain crossings
# The column has no registers. Its only paths between the clocks are scan_en and test_mode,
# launched on clk and captured by the blocks' ring_clk flops. They change only between shift
# and capture, so one clk period bounds them, as it bounds the blocks' own crossings, and
# hold between the asynchronous clocks is not checked.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
