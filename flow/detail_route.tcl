source [file join [file dirname [info script]] load.tcl]
load_clocked_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_route_layers
if {![grt::have_routes]} { error "$::env(PREVIOUS_DB) has no global route" }

# detailed route
set arguments [list -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1]
detailed_route {*}$arguments

# antennas
# Each round of diodes needs the router again, so the rounds are few.
set round 0
while {[set antennas [check_antennas]] > 0 && $round < 3} {
  incr round
  puts "antenna round $round: $antennas nets"
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORT_DIR)/route_antennas.txt

set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"
check_constraints
write_db $::env(STAGE_DB)
