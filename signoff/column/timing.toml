[[mode]]
name = "func"
sdc = ["constraints/cranesbill_mis_column_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cranesbill_mis_column_shift.sdc"]

# The column has no registers, so the sign-off command takes these budgets as written, from
# the clock's arrival at the instance clock pin that each SDC names as reference. They are the
# block's hand-off budgets, the same in both modes. The project's flat timing holds the ports
# to the requirements' budgets against the mean register arrival of all four instances.

# west: samples of each channel
[[timing.port]]
name = "ch*_smp_*"
modes = ["func", "shift"]
input_ns = [1.715, 3.642]
driver = "sg13g2_buf_2"
load_ff = 10

# east: range bins of each channel
[[timing.port]]
name = "ch*_rb_*"
modes = ["func", "shift"]
output_ns = [-0.742, 1.885]
driver = "sg13g2_buf_2"
load_ff = 20

# east: scan chain 8 of each channel on ring_clk, chains 0 to 7 on clk
[[timing.port]]
name = "ch*_scan_in[8]"
modes = ["func", "shift"]
input_ns = [0.935, 3.329]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ch*_scan_out[8]"
modes = ["func", "shift"]
output_ns = [-0.429, 2.665]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ch*_scan_in"
modes = ["func", "shift"]
input_ns = [1.715, 3.642]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ch*_scan_out"
modes = ["func", "shift"]
output_ns = [-0.742, 1.885]
driver = "sg13g2_buf_2"
load_ff = 10

# north: markers and ring into u_ch0
[[timing.port]]
name = "fm_in_*"
modes = ["func", "shift"]
input_ns = [1.715, 3.942]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.935, 18.429]
driver = "sg13g2_buf_2"
load_ff = 10

# south: markers and ring out of u_ch3
[[timing.port]]
name = "fm_out_*"
modes = ["func", "shift"]
output_ns = [-0.742, 1.485]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [-0.429, 17.065]
driver = "sg13g2_buf_2"
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ch*_rst_n"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10
