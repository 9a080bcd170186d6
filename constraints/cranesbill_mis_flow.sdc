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
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports {rb_*}]
set_load 0.010 [get_ports {fm_out_* ring_out_* scan_out[*]}]

# port budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# west: samples
set_input_delay {*}$clk_arrival -max 2.9 [get_ports {smp_*}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {smp_*}]

# east: range bins
set_output_delay {*}$clk_arrival -max 3.6 [get_ports {rb_*}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {rb_*}]

# north and south: frame markers
set_input_delay {*}$clk_arrival -max 3.2 [get_ports {fm_in_*}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {fm_in_*}]
set_output_delay {*}$clk_arrival -max 3.2 [get_ports {fm_out_*}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {fm_out_*}]

# north and south: ring
set_input_delay {*}$ring_arrival -max 18.0 [get_ports {ring_in_*}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_arrival -max 18.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {ring_out_*}]

# east: scan chains 0 to 7 on clk, chain 8 on ring_clk, at the sample and range bin budgets
set_input_delay {*}$clk_arrival -max 2.9 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$clk_arrival -max 3.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring_arrival -max 2.9 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_arrival -max 3.6 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[8]}]

# test controls
# scan_en and test_mode are left free here, so that placement and repair see the shift paths
# and the reset bypass. The sign-off modes hold them by case analysis instead. Both change
# only between shift and capture, so they are timed from the clk edge with no external delay,
# and their hold is not checked.
set_input_delay -clock clk 0.0 [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# resets
# rst_n is asynchronous and is released through its synchronizer. The bound of one clk
# period lets an assertion reach every flop it clears before the next edge. The zero input
# delay only lets the timer clock the first stage of the synchronizer that samples the pin.
# No hold check applies to an asynchronous pin.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 6.666 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise on ring_clk, bounded by the ring_clk period.
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# Words held in the ring domain (shadow set, bank write) are captured in the clk domain only
# after their request has passed a two-flop synchronizer. One clk period bounds their skew
# against that request. Hold is meaningless between asynchronous clocks.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status, hits and acknowledges held in the clk domain are captured in the ring domain behind
# a synchronized flag. The same bound of one clk period applies, and hold does not.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
