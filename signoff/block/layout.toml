# The kit's extra DRC rules run on one core each and took over an hour on this die. They are
# left out of the routine run, as at a release over 10,000 cells, and run on their own.
[decks]
extra_rules = false

# outline fixed at RTL freeze: a 2:1 die at 54% utilization, within one point
[[goal]]
figure = "die_width_um"
min = 2280
max = 2280

[[goal]]
figure = "die_height_um"
min = 1140
max = 1140

[[goal]]
figure = "utilisation_pct"
min = 53
max = 55
