source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] clusters.tcl]
source [file join [file dirname [info script]] .. held_shapes.tcl]
set scratch $::env(ECO_SCRATCH)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $scratch/2_place.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set input [open $scratch/nets.txt]
set names [split [string trim [read $input]] \n]
close $input
set routed {}
foreach name $names { dict set routed $name 1 }
set input [open $scratch/top_layer.txt]
set top_layer [string trim [read $input]]
close $input
set held [load_wires $scratch/held.txt]

# every other net held
set held_nets 0
set patches 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  if {[$net getWire] ne "NULL"} { incr patches [hold_wire $net] }
  $net setSpecial
  incr held_nets
}
puts "patches held: $patches"
puts "nets held as special wiring: $held_nets"
puts "nets to route: [llength $names]"

# held Via4 and Metal5 wiring
# Every held Via4 and Metal5 shape becomes an obstruction, and each Via4 gets a pin on its
# Metal4 pad. The net's own pins are shared out among these landings, each to the nearest,
# and every landing with its pins is routed as a net of its own below Metal5, so that the
# held Metal5 joins the parts again as in the start. A landing that gets no pin goes with
# the nearest one that does, so that no pad is left without Metal4 around it.
proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}
proc centre {box} {
  lassign $box x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lassign [box_of $box] x1 y1 x2 y2
    lappend boxes [list [$box getTechLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $boxes
}

set metal4 [$tech findLayer Metal4]
set parts {}
set landing_pins {}
set landing_count 0
dict for {name records} $held {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $routed $name]} { error "held net $name is not a net to route" }
  encode_wire $net $records
  set landings {}
  foreach shape [wire_shapes [$net getWire]] {
    set box [lassign $shape kind object]
    if {$kind ne "via"} {
      odb::dbObstruction_create $block $object {*}$box
      continue
    }
    foreach via_box [via_boxes $object {*}[lrange $box 0 1]] {
      set rect [lassign $via_box layer]
      if {$layer eq $metal4} {
        lappend landings $rect
      } else {
        odb::dbObstruction_create $block $layer {*}$rect
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
  if {[llength $landings] == 0} { error "held wiring of $name has no Via4" }

  set pins {}
  foreach iterm [$net getITerms] { lappend pins [list $iterm [centre [box_of [$iterm getBBox]]]] }
  foreach bterm [$net getBTerms] { lappend pins [list $bterm [centre [box_of [$bterm getBBox]]]] }
  if {[llength $pins] == 0} { error "$name has no pin to join its held wiring to" }
  set groups [lrepeat [llength $landings] {}]
  foreach pin $pins {
    lassign $pin terminal point
    set nearest 0
    for {set index 1} {$index < [llength $landings]} {incr index} {
      if {[distance $point [centre [lindex $landings $index]]] < [distance $point [centre [lindex $landings $nearest]]]} {
        set nearest $index
      }
    }
    lset groups $nearest [concat [lindex $groups $nearest] [list $terminal]]
  }
  set owner {}
  for {set index 0} {$index < [llength $landings]} {incr index} {
    if {[llength [lindex $groups $index]] > 0} {
      lappend owner $index
      continue
    }
    set nearest ""
    for {set other 0} {$other < [llength $landings]} {incr other} {
      if {[llength [lindex $groups $other]] == 0} continue
      set gap [distance [centre [lindex $landings $index]] [centre [lindex $landings $other]]]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $other] }
    }
    lappend owner [lindex $nearest 1]
  }

  set part_of {}
  set part_nets {}
  for {set index 0} {$index < [llength $landings]} {incr index} {
    set group [lindex $owner $index]
    if {![dict exists $part_of $group]} {
      if {[dict size $part_of] == 0} {
        set part $net
      } else {
        set part [odb::dbNet_create $block ${name}_held_part_[dict size $part_of]]
        if {$part eq "NULL"} { error "cannot create a part net of $name" }
        $part setSigType [$net getSigType]
        foreach terminal [lindex $groups $group] { $terminal connect $part }
      }
      dict set part_of $group $part
      lappend part_nets $part
    }
    set part [dict get $part_of $group]
    set bterm [odb::dbBTerm_create $part ${name}_landing_$index]
    $bterm setSigType SIGNAL
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal4 {*}[lindex $landings $index]
    $bpin setPlacementStatus FIRM
    dict lappend landing_pins $name $bterm
    incr landing_count
  }
  dict set parts $name $part_nets
  puts "held wiring of $name: [llength $landings] landings, [llength $pins] pins, [llength $part_nets] parts"
}
puts "landings of held wiring: $landing_count"

# pins boxed in by obstructions
# A pin whose Metal2 tracks leave no run for a pad of the layer's minimum area between the
# obstructions around it, such as the B input of a spare sg13g2_nor2_1 beside its own
# obstructed output, can be left on Metal2 only sideways. On cluster 73 of run r25 the router
# stacked Via2 on such a pin and left a minimum-area patch against the obstruction, and with
# Via2 blocked it ran Metal2 up the pin 5 nm too close to it. Via2 is therefore blocked over
# these pins, and Metal2 above and below them at the layer's spacing from the pin.
set metal2 [$tech findLayer Metal2]
set via2 [$tech findLayer Via2]
set columns [obstruction_columns $block]
set spacing [dict get $columns spacing]
set run [dict get $columns run]
set boxed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![boxed_pin $iterm $columns]} continue
    foreach geometry [$iterm getGeometries] {
      if {[[lindex $geometry 0] getName] eq "Metal1"} { odb::dbObstruction_create $block $via2 {*}[box_of [lindex $geometry 1]] }
    }
    lassign [box_of [$iterm getBBox]] x1 y1 x2 y2
    odb::dbObstruction_create $block $metal2 $x1 [expr {$y2 + $spacing}] $x2 [expr {$y2 + $spacing + $run}]
    odb::dbObstruction_create $block $metal2 $x1 [expr {$y1 - $spacing - $run}] $x2 [expr {$y1 - $spacing}]
    incr boxed
  }
}
puts "pins boxed in by obstructions, with Via2 blocked over them: $boxed"

# clocks
# The global router keeps a clock net that reaches no flop on Metal4 and Metal5, as in the
# start, only if the timer knows the clock. The period does not matter here.
foreach file $::env(SLOW_LIB_FILES) { read_liberty $file }
foreach port {clk ring_clk} { create_clock -name $port -period 10 [get_ports $port] }

# global route
# Jumpers are put in on the global route already, since they keep the antenna repair inside
# the changed nets. Clock nets keep to Metal4 and above where the top layer leaves room.
set clock_bottom [expr {$top_layer eq "Metal4" ? "Metal2" : "Metal4"}]
set_routing_layers -signal Metal2-$top_layer -clock $clock_bottom-$top_layer
global_route -verbose
repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 30

# detailed route
# Every neighbour is fixed, so the router gets more access points a pin than its default
# three; one pin beside a held wire stayed in violation with three. A violation that is
# left after 16 rounds stays, since every neighbour is fixed. An antenna is not repaired
# here: once the nets are routed in detail the global router holds no route of them, and
# repair_antennas put in no jumper in three rounds after the detailed route (run r24).
detailed_route -droute_end_iter 16 -min_access_points 8 -output_drc $scratch/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"

# nothing routed above the top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind object
    set layer [expr {$kind eq "via" ? [$object getTopLayer] : $object}]
    if {[$layer getRoutingLevel] > $top_level} { incr above }
  }
}
puts "shapes routed above $top_layer: $above"

# held wiring joined again
# The parts of each net and its held records make its wire once more, and the parts' pins go
# back to the net. The antennas are checked on whole nets only, since the held Metal5 counts
# for every gate that it joins.
dict for {name part_nets} $parts {
  set net [$block findNet $name]
  foreach bterm [dict get $landing_pins $name] { odb::dbBTerm_destroy $bterm }
  set records {}
  foreach part $part_nets {
    if {[$part getWire] ne "NULL"} { lappend records {*}[wire_records [$part getWire]] }
    if {$part eq $net} continue
    foreach iterm [$part getITerms] { $iterm connect $net }
    foreach bterm [$part getBTerms] { $bterm connect $net }
    odb::dbNet_destroy $part
  }
  encode_wire $net [concat $records [dict get $held $name]]
}
set antennas [check_antennas -report_file $scratch/antennas.txt]
puts "antenna violations: $antennas"
write_wires $block $names $scratch/wires.txt
if {$violations > 0} { error "the route of the changed nets has $violations violations; see $scratch/route_drc.rpt" }
if {$antennas > 0} { error "$antennas changed nets break the antenna rule; see $scratch/antennas.txt" }
if {$above > 0} { error "the route of the changed nets has $above shapes above $top_layer" }
