include = ["signoff/cranesbill_mis.limits.toml", "signoff/block/timing.toml", "signoff/block/logic.toml", "signoff/block/layout.toml", "signoff/block/goals.toml"]
design = "designs/cranesbill_mis_eco.json"
patience = 4

[files]
synth = "build/eco/synth/cranesbill_mis.v"
odb = "build/eco/final/cranesbill_mis.odb"
gds = "build/eco/final/cranesbill_mis.gds"

# The ECO changes metal only. Its patch gates are spare cells of the start block's clusters,
# and the start gates that it leaves without a load stay in place as spares, so no cell is
# added, removed, moved or resized and the fill stays as in the start. Via4 and above are
# held: the changed nets that have wiring there keep it.
[frozen]
start = "build/final/cranesbill_mis.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
except = []

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the change list handed to the route (build/eco/reports/eco_changes.txt): the netlist
# stage's 92 changed nets and 17 routed nets gone, and the 9 tie nets of the clusters
# whose spares the assignment takes; and the 2 held nets that the route took up
# (build/eco/reports/eco_route.txt)
[[goal]]
figure = "nets_rerouted"
max = 120

# hand-off views of the ECO'd block, refreshed by make eco-views-update

[[rebuilt]]
committed = "views/cranesbill_mis.lef"
built = "build/eco/views/cranesbill_mis.lef"

[[rebuilt]]
committed = "views/cranesbill_mis_slow.lib"
built = "build/eco/views/cranesbill_mis_slow.lib"

[[rebuilt]]
committed = "views/cranesbill_mis_typ.lib"
built = "build/eco/views/cranesbill_mis_typ.lib"

[[rebuilt]]
committed = "views/cranesbill_mis_fast.lib"
built = "build/eco/views/cranesbill_mis_fast.lib"

[[rebuilt]]
committed = "views/cranesbill_mis_pins.csv"
built = "build/eco/views/cranesbill_mis_pins.csv"

[[rebuilt]]
committed = "views/cranesbill_mis_func.sdc"
built = "build/eco/views/cranesbill_mis_func.sdc"

[[rebuilt]]
committed = "views/cranesbill_mis_shift.sdc"
built = "build/eco/views/cranesbill_mis_shift.sdc"
