include = ["signoff/cranesbill_mis.limits.toml", "signoff/block/timing.toml", "signoff/block/logic.toml", "signoff/block/layout.toml", "signoff/block/goals.toml"]
design = "designs/cranesbill_mis.json"
patience = 4

[files]
synth = "build/synth/cranesbill_mis.v"
odb = "build/final/cranesbill_mis.odb"
gds = "build/final/cranesbill_mis.gds"
