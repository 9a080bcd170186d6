source [file join [file dirname [info script]] load.tcl]
load_clocked_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# setup, then hold at the fast corner
# The setup margin covers what global routing costs before extraction gives part of it
# back (the first pass repaired to +0.1 ns and read -0.25 ns at global route).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -match_cell_footprint -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -match_cell_footprint -verbose

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_constraints
write_db $::env(STAGE_DB)
