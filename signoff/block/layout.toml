# The kit's extra DRC rules run on one core each and took over an hour on this die. They are
# left out of the routine run, as at a release over 10,000 cells, and run on their own.
[decks]
extra_rules = false

# Outline, fixed at RTL freeze: a 2:1 die sized so that cells and macros fill 54% of the
# core on the final layout, within one point (54.64% on the layout that fixed it, run r08).
# The die goals below and the die area in the specification's limits hold the outline.
# After the freeze the die does not change, so a later layout may fill less of it: a
# re-spin that takes cells out (release 1.3: 52.10%) only frees room, and no cell is added
# to reach a size. What stays is the ceiling: the fixed outline must still hold the design
# within one point of the 54% that sized it.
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
max = 55
