include = ["signoff/cranesbill_mis_column.limits.toml", "signoff/column/function.toml", "signoff/column/timing.toml"]
design = "design.json"
patience = 4

# The column's locked limits give no planned size. Four instances of the block at the
# specification's estimate of 32,000 cells each; the size check counts only the column's own
# cells, none of which exist after synthesis.
cells = 128000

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

# the hardened block, from its own signed-off run
[[macro]]
name = "cranesbill_mis"
lef = "views/cranesbill_mis.lef"
gds = "build/final/cranesbill_mis.gds"
lib = { slow = "views/cranesbill_mis_slow.lib", typical = "views/cranesbill_mis_typ.lib", fast = "views/cranesbill_mis_fast.lib" }
report = "build/signoff/cranesbill_mis/report.json"
