source [file join [file dirname [info script]] .. load.tcl]
load_clocked_stage $::env(PREVIOUS_DB) $::env(COLUMN_FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} { error "$::env(PREVIOUS_DB) has no global route" }
set block [ord::get_db_block]

# detailed route
set arguments [list -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1]
detailed_route {*}$arguments

# antennas
# The feed's nets are released for repair, because a millimetre of trunk can need a diode at
# a branch buffer. A diode adds about a femtofarad to a net of some hundreds, so the feed
# stays balanced, and the final report measures it again.
foreach net [$block getNets] {
  if {[string match *_feed_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if {[string match *_feed_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
set round 0
while {[set antennas [check_antennas]] > 0 && $round < 3} {
  incr round
  puts "antenna round $round: $antennas nets"
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$arguments
}
set antennas [check_antennas -verbose -report_file $::env(REPORT_DIR)/route_antennas.txt]
puts "antenna violations: $antennas"
set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"

check_constraints
write_db $::env(STAGE_DB)
if {$violations > 0 || $antennas > 0} { error "route not clean: $violations router violations, $antennas antenna nets" }
