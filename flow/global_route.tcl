source [file join [file dirname [info script]] load.tcl]
load_clocked_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set_route_layers

# spare outputs
# Every open output of a spare cell gets a Metal2 obstruction over its pin shapes, so that
# no start net runs Metal2 across it and a metal ECO can still reach it with every other
# net held.
proc placed_box {inst box} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
    MX { return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
    MY { return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
    R180 { return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
  }
  error "[$inst getName] has orientation [$inst getOrient]"
}
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set obstructed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        odb::dbObstruction_create $block $metal2 {*}[placed_box $inst $box]
      }
    }
    incr obstructed
  }
}
if {$obstructed == 0} { error "no open spare output found" }
puts "spare outputs under a Metal2 obstruction: $obstructed"

# global route
# The route is written even when it overflows, so that its congestion can be read, and the
# stage fails after that. Every overflowing gcell is a marker in the congestion report.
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

# layers of the trunk and one leaf net
foreach pattern {clock_trunk_* clock_*_1 clknet_leaf_*} {
  set layers {}
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} continue
    foreach guide [$net getGuides] { dict incr layers [[$guide getLayer] getName] }
    break
  }
  puts "route guides of the first $pattern net: $layers"
}

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORT_DIR)/global_route_antennas.txt]
puts "antenna violations after repair: $antennas"

# timing on the global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
set summary [open $::env(REPORT_DIR)/timing_summary.txt a]
puts $summary [format "%-14s %-6s %-5s %-13s setup WNS %7.3f TNS %9.3f (%d failing)  hold WNS %7.3f TNS %8.3f (%d failing)" \
  global_route flow both global_route \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min]]
close $summary

check_constraints
write_db $::env(STAGE_DB)
if {$overflow > 0} { error "global route overflows in $overflow gcells; see $congestion" }
