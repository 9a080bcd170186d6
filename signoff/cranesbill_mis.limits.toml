# Cranesbill-MIS: limits from the statement of work, with the compute clock
# at the 150 MHz speed grade of release 2.0 (140 MHz up to release 1.4). Paths
# and lists that follow the implementation belong in signoff/cranesbill_mis.toml.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                   # ceiling: twice the estimate of 32,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks: compute clock in both modes, ring clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# west: sample input from the abutting receive front end
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

# east: range bins to the Doppler engine across a channel
[[timing.port]]
name = "rb_*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

# north and south: frame markers chained between instances
[[timing.port]]
name = "fm_in_*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "fm_out_*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

# north and south: control ring on its own clock
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

# latency, west pins to east pins, from the workload run
[[goal]]
figure = "bench_latency_cycles"
max = 1045

# interferer search over 16 codes: 128 passes of 256 cycles, plus lane
# staggering and ranking
[[goal]]
figure = "bench_search_cycles"
max = 32832

# outline, fixed at RTL freeze: 2,280 x 1,140 um, a 2:1 rectangle at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 2599000
max = 2599400
