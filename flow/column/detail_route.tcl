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
# seam straps
# The router adds no wire where two pins touch, and the extraction then leaves the net without
# parasitics. Each net across a seam gets a strap on the pins' own layer and width that lies
# on the two pin shapes alone, so no wire reaches past them into an instance.
source [file join [file dirname [info script]] seam.tcl]
foreach link [seam_nets $block] {
  lassign $link net lower upper
  set pin [lindex [[lindex [[$lower getMTerm] getMPins] 0] getGeometry] 0]
  set layer [$pin getTechLayer]
  set half_width [expr {[$layer getWidth] / 2}]
  set box [$lower getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set seam [$box yMax]
  set reach [expr {min([$box yMax] - [$box yMin], [[$upper getBBox] yMax] - [[$upper getBBox] yMin]) - $half_width}]
  if {[$box xMax] - [$box xMin] != 2 * $half_width || $reach <= 0} { error "[$net getName]: no strap fits its pins" }
  if {[$net getWire] ne "NULL"} { error "[$net getName] has a wire already" }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {$seam - $reach}]
  $encoder addITerm $lower
  $encoder addPoint $x [expr {$seam + $reach}]
  $encoder addITerm $upper
  $encoder end
}
puts "seam straps: [llength [seam_nets $block]]"

set antennas [check_antennas -verbose -report_file $::env(REPORT_DIR)/route_antennas.txt]
puts "antenna violations: $antennas"
set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"

check_constraints
write_db $::env(STAGE_DB)
if {$violations > 0 || $antennas > 0} { error "route not clean: $violations router violations, $antennas antenna nets" }
