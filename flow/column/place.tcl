source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] feed.tcl]
load_stage $::env(PREVIOUS_DB) $::env(COLUMN_FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

set stack_ux 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set stack_ux [expr {max($stack_ux, [[$inst getBBox] xMax])}] }
}

# the east band's first site, next to the instances
set band_start ""
foreach row [$block getRows] {
  set row_x [[$row getBBox] xMin]
  if {$row_x >= $stack_ux && ($band_start eq "" || $row_x < $band_start)} { set band_start $row_x }
}

# a cell on the row nearest a point, at the given x
proc place_cell {inst x y} {
  global block
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + [[$inst getMaster] getWidth] > [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
  }
  if {$best eq ""} { error "no row takes [$inst getName] at x [microns $x]" }
  set row [lindex $best 1]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
}

# clock feed
# Each clock port drives a root buffer beside it, midway between the four instance pins.
# The root drives two branch buffers, each midway between the pins of two neighbouring
# instances, and each branch drives two leaf buffers, one at each pin. All branches of a
# level have the same length and load, so the four pin arrivals match.
set feed_master [$db findMaster $::env(COLUMN_FEED_BUFFER)]
set leaf_master [$db findMaster [lindex $::env(COLUMN_FEED_LEAVES) 0]]
set feed_insts {}
set feed_nets {}
proc feed_buffer {name master x y input} {
  global block feed_insts feed_nets
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  place_cell $inst $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend feed_insts $inst
  lappend feed_nets $net
  return $net
}
proc pin_y {iterm} {
  lassign [$iterm getAvgXY] found x y
  return $y
}

foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set pins {}
  foreach iterm [$port_net getITerms] { lappend pins [list [pin_y $iterm] $iterm] }
  set pins [lsort -integer -index 0 $pins]
  if {[llength $pins] != 4} { error "$clock reaches [llength $pins] pins, not four" }
  foreach pin $pins { [lindex $pin 1] disconnect }
  set port_y [expr {([[[lindex [$port getBPins] 0] getBBox] yMin] + [[[lindex [$port getBPins] 0] getBBox] yMax]) / 2}]
  set x $band_start
  set root [feed_buffer ${clock}_feed_root $feed_master $x $port_y $port_net]
  foreach half {0 1} side {south north} {
    lassign [lrange $pins [expr {2 * $half}] [expr {2 * $half + 1}]] low high
    set branch_y [expr {([lindex $low 0] + [lindex $high 0]) / 2}]
    set branch [feed_buffer ${clock}_feed_$side $feed_master $x $branch_y $root]
    foreach pin [list $low $high] {
      set iterm [lindex $pin 1]
      set channel [string index [[$iterm getInst] getName] end]
      set leaf [feed_buffer ${clock}_feed_ch$channel $leaf_master $x [lindex $pin 0] $branch]
      $iterm connect $leaf
    }
  }
  puts [format "%s feed: root at y %.2f, pins at y %s" $clock [microns $port_y] \
    [join [lmap pin $pins {format %.2f [microns [lindex $pin 0]]}] " "]]
}

# Double width and spacing on the feed's wires, which are long and run beside the port
# nets of the east band.
create_ndr -name feed -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42} -width {Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4}
foreach net $feed_nets { assign_ndr -ndr feed -net [$net getName] }


# port buffers
# Each switching port gets a buffer, placed in the band at the port's y (west and east) or x
# (north and south). The clock ports already drive their feed.
buffer_ports -buffer_cell $::env(COLUMN_PORT_BUFFER)
set buffered 0
foreach port [$block getBTerms] {
  if {[$port getName] in {clk ring_clk} || [$port getSigType] in {POWER GROUND}} continue
  set net [$port getNet]
  set found ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set found [$iterm getInst]
  }
  if {$found eq ""} { error "port [$port getName] has no buffer" }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set width [[$found getMaster] getWidth]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] == 0} {
    set x [$core xMin]
  } elseif {[$pin_box xMax] == [[$block getDieArea] xMax]} {
    set x [expr {[$core xMax] - $width}]
  } else {
    set x [expr {$x - $width / 2}]
  }
  place_cell $found $x $y
  $found setPlacementStatus PLACED
  incr buffered
}
puts "port buffers: $buffered"

# leaf size
# The blocks' models were written with each input driven from sg13g2_buf_2 into 20 fF
# (feed_target.tcl). The clock pins' loads differ (ring_clk carries about eight times clk's),
# so each clock's leaves take the size whose transition at the pins lies nearest the models'.
set input [open $::env(REPORT_DIR)/feed_target.txt]
lassign [read $input] target_rise target_fall
close $input
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
  set leaves [lmap inst $feed_insts {expr {[string match ${clock}_feed_ch* [$inst getName]] ? $inst : [continue]}}]
  set best ""
  foreach candidate $::env(COLUMN_FEED_LEAVES) {
    foreach inst $leaves { replace_cell [get_cells [$inst getName]] $candidate }
    estimate_parasitics -placement
    set error 0
    foreach row [feed_pins $clock] {
      lassign $row pin arrival rise fall
      set error [expr {$error + abs($rise - $target_rise) + abs($fall - $target_fall)}]
    }
    puts [format "%s leaves of %s: mean transition error %.1f ps" $clock $candidate [expr {1000 * $error / 8}]]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $candidate] }
  }
  foreach inst $leaves { replace_cell [get_cells [$inst getName]] [lindex $best 1] }
  puts "$clock leaves: [lindex $best 1]"
}
foreach inst $feed_insts { set_dont_touch [get_cells [$inst getName]] }
foreach net $feed_nets { set_dont_touch [get_nets [$net getName]] }

# feed and ports timed with the feed's delay
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# electrical and timing repair of the column's own paths
# scan_en and test_mode run the height of the column to all four instances, so they get
# repeaters every millimetre.
repair_design -match_cell_footprint -max_wire_length 1000
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach clock {clk ring_clk} {
  foreach row [feed_pins $clock] { puts [format "%-14s arrival %.3f  transition rise %.3f fall %.3f" {*}$row] }
  puts [format "%s feed spread %.1f ps (placement estimate, slow)" $clock [expr {1000 * [feed_spread [feed_pins $clock]]}]]
}
set summary [open $::env(REPORT_DIR)/timing_summary.txt a]
puts $summary [format "%-14s setup WNS %7.3f TNS %9.3f (%d failing)  hold WNS %7.3f TNS %8.3f (%d failing)" place \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min]]
close $summary

# cells by kind
set counts {}
foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getName] }
dict for {master count} $counts { puts [format "%-28s %4d" $master $count] }

check_constraints
write_db $::env(STAGE_DB)
