# Cranesbill-MIS column: four instances of cranesbill_mis, one per receive
# channel, as the SoC places them. Limits from the statement of work, with the
# compute clock at the 150 MHz speed grade of release 2.0. Paths, lists, port
# budgets and the hardened block's entry belong in
# signoff/cranesbill_mis_column.toml.
kind = "block"
kit = "ihp-sg13g2"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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

# The column has no registers of its own, so its port budgets are those of
# the block's hand-off constraints, referred to the column's clock pins with
# the clock feed's delay taken out. They follow the implementation and are set
# in signoff/cranesbill_mis_column.toml.

# latency of every channel, west pins to east pins, from the column's workload run
[[goal]]
figure = "bench_latency_cycles"
max = 1045
