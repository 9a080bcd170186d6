source [file join [file dirname [info script]] load.tcl]
load_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ties, port buffers and electrical repair
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
buffer_ports
estimate_parasitics -placement
repair_design -match_cell_footprint

# setup repair; hold waits for the clock tree
repair_timing -setup -match_cell_footprint -skip_last_gasp
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

check_constraints
write_db $::env(STAGE_DB)
