[[mode]]
name = "func"
sdc = ["constraints/cranesbill_mis_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cranesbill_mis_shift.sdc"]

# ports that the specification's limits leave to the implementation

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10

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
name = "rst_n"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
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

# shift mode keeps the functional port budgets

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rb_*"
modes = ["shift"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "fm_in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "fm_out_*"
modes = ["shift"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10
