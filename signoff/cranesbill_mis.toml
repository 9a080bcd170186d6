include = "signoff/cranesbill_mis.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/cranesbill_mis.v"
odb = "build/final/cranesbill_mis.odb"
gds = "build/final/cranesbill_mis.gds"

[[mode]]
name = "func"
sdc = ["constraints/cranesbill_mis_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cranesbill_mis_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
