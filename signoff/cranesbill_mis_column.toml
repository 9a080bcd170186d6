include = ["signoff/cranesbill_mis_column.limits.toml", "signoff/column/function.toml", "signoff/column/timing.toml"]
design = "design.json"
patience = 4

# The column's locked limits give no planned size. The size check counts the cells of the
# column's own synthesized netlist, which holds the four instances and no cell besides, since
# the port buffers and the clock feed are placed later in the flow. The ceiling is therefore
# the smallest that the key takes.
cells = 1

[files]
synth = "build/column/synth/cranesbill_mis_column.v"
odb = "build/column/final/cranesbill_mis_column.odb"
gds = "build/column/final/cranesbill_mis_column.gds"

# The column's supply pins are its TopMetal2 stripes, which the chip joins along their whole
# length, so the default feed over those pins stands.
[power]
mode = "func"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# the hardened block, from the signed-off run of its ECO level
[[macro]]
name = "cranesbill_mis"
lef = "views/cranesbill_mis.lef"
gds = "build/eco/final/cranesbill_mis.gds"
lib = { slow = "views/cranesbill_mis_slow.lib", typical = "views/cranesbill_mis_typ.lib", fast = "views/cranesbill_mis_fast.lib" }
report = "build/signoff/cranesbill_mis_eco/report.json"
