include = ["signoff/cranesbill_mis.limits.toml", "signoff/block/timing.toml", "signoff/block/logic.toml", "signoff/block/layout.toml", "signoff/block/goals.toml"]
design = "designs/cranesbill_mis_eco.json"
patience = 4

[files]
synth = "build/eco/synth/cranesbill_mis.v"
odb = "build/eco/final/cranesbill_mis.odb"
gds = "build/eco/final/cranesbill_mis.gds"

# The ECO starts from the routed and filled start block. It removes the start gates of the
# read multiplexer of ring_out_data[4], [5], [8], [9] and [12] that the netlist change leaves
# without a load. The list is the netlist stage's (build/eco/reports/netlist_change.txt). The
# release 1.3 tree has no clock buffer without a sink, so no clock cell is removed. Fill cells
# are not compared.
[frozen]
start = "build/final/cranesbill_mis.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # start gates of the five changed read bits, swept as dead
  "_68894_", "_69105_", "_69079_", "_69001_", "_68977_", "_68893_", "_68891_", "_69096_",
  "_69104_", "_69055_", "_69078_", "_69000_", "_68976_", "_68950_", "_68949_", "_68892_",
  "_68890_", "_69099_", "_69101_", "_69102_", "_69103_", "_69077_", "_68999_", "_68998_",
  "_68960_", "_68888_", "_68889_", "_69100_", "_69072_", "_69076_", "_68993_", "_68994_",
  "_68997_", "_68959_", "_69071_", "_68956_", "_68957_", "_68955_", "_68958_"
]
reason = "the ID register's read decode replaces the start gates in front of five ring output register bits"

# bounds from the netlist stage's list, written before the change was applied
[[goal]]
figure = "cells_moved"
max = 0

# the netlist stage's 54 cells; the route stage's antenna diode is a physical cell, which the
# frozen check does not count
[[goal]]
figure = "cells_added"
min = 54
max = 54

[[goal]]
figure = "cells_removed"
min = 39
max = 39

# The 128 nets whose pins change, and the 39 routed nets that go with the removed cells.
[[goal]]
figure = "nets_rerouted"
max = 167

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
