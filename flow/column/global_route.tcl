source [file join [file dirname [info script]] .. load.tcl]
load_clocked_stage $::env(PREVIOUS_DB) $::env(COLUMN_FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# layers
# The feed may use Metal3, since the blocks' clock pins are reached only along Metal3 from
# the east. Nothing is routed above Metal5, and the blocks' obstructions keep every signal
# off the instances.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.3

# abutted pins
# The markers and the ring pass from one instance to the next through pins that touch at the
# seam, and need no route.
source [file join [file dirname [info script]] seam.tcl]
puts "abutted nets: [llength [seam_nets $block]]"

# global route
pin_access
set congestion $::env(REPORT_DIR)/congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
set overflow 0
if {[file exists $congestion]} {
  set input [open $congestion]
  set overflow [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
}
puts "congested gcells: $overflow"

# repair on the global route
estimate_parasitics -global_routing
repair_design -match_cell_footprint
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORT_DIR)/global_route_antennas.txt]
puts "antenna violations after repair: $antennas"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set summary [open $::env(REPORT_DIR)/timing_summary.txt a]
puts $summary [format "%-14s setup WNS %7.3f TNS %9.3f (%d failing)  hold WNS %7.3f TNS %8.3f (%d failing)" global_route \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min]]
close $summary

check_constraints
write_db $::env(STAGE_DB)
if {$overflow > 0} { error "global route overflows in $overflow gcells; see $congestion" }
