source [file join [file dirname [info script]] changes.tcl]
source [file join [file dirname [info script]] clusters.tcl]
source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] .. held_shapes.tcl]
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]

# change list
# A held5 line names a changed net with Via4 or Metal5 wiring in the start.
set changes [read_changes $::env(ECO_CHANGES)]
set held5 [dict get $changes held5]
set changed [dict get $changes nets]
foreach name $held5 {
  if {$name in [dict get $changes gone]} {
    error "held5 net $name went with its driver before the route, so its Via4 and Metal5 cannot be held"
  }
  if {$name ni $changed} { error "held5 net $name is not a changed net" }
}

# Via4 and Metal5 of the changed nets
# These layers are not part of the change. A changed net keeps its Via4 and Metal5 shapes as
# they are, and only its wiring below them is routed again.
set held {}
set upper_before {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set shapes [wire_upper_shapes [$net getWire]]
  if {[llength $shapes] == 0} {
    if {$name in $held5} { error "held5 net $name has no Via4 or Metal5 wiring in $::env(PREVIOUS_DB)" }
    continue
  }
  if {$name ni $held5} { error "changed net $name has Via4 or Metal5 wiring but no held5 line" }
  dict set upper_before $name $shapes
  dict set held $name [lindex [split_upper $block $name [wire_records [$net getWire]]] 1]
}
foreach name $held5 {
  if {![dict exists $held $name]} { error "held5 net $name has no wire in $::env(PREVIOUS_DB)" }
}
puts "changed nets with held Via4 and Metal5: [dict size $held]"

# changed nets
# A listed net with fewer than two pins left is only stripped of its wire, unless it has
# held wiring, which is joined to its one pin. The routed nets of removed cells are listed
# as gone and left the database with their cells.
set names {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "changed net $name is no longer in the database"
    continue
  }
  if {[$net isSpecial]} { error "changed net $name is special wiring" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$pins < 2 && !($pins == 1 && [dict exists $held $name])} {
    if {[dict exists $held $name]} { error "held5 net $name has no pin left to hold its Via4 and Metal5" }
    puts "changed net $name has fewer than two pins and stays unrouted"
    continue
  }
  lappend names $name
}
set listed {}
foreach name $names { dict set listed $name 1 }
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $listed [$net getName]]} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} { error "[$net getName] has no wire and is not a changed net" }
}
puts "nets to route: [llength $names]"

# spare outputs
# The start keeps Metal2 off every open spare output with an obstruction over its pin
# shapes. The obstructions over the outputs that the change connects are taken out, and
# every other one stays.
proc pin_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    set rect [lindex $geometry 1]
    lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}
proc overlaps {a b} {
  lassign $a a_x1 a_y1 a_x2 a_y2
  lassign $b b_x1 b_y1 b_x2 b_y2
  return [expr {$a_x1 < $b_x2 && $b_x1 < $a_x2 && $a_y1 < $b_y2 && $b_y1 < $a_y2}]
}
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set metal2_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal2} { lappend metal2_obstructions $obstruction }
}
set removed {}
set unblocked {}
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]] || ![$iterm isOutputSignal]} continue
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach rect [pin_boxes $iterm] {
      foreach obstruction $metal2_obstructions {
        if {[dict exists $removed $obstruction]} continue
        set box [$obstruction getBBox]
        set obstructed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![overlaps $rect $obstructed]} continue
        dict set removed $obstruction [concat Metal2 $obstructed]
        lappend unblocked "$pin [concat Metal2 $obstructed]"
      }
    }
  }
}
dict for {obstruction record} $removed { odb::dbObstruction_destroy $obstruction }
set removed [dict values $removed]
puts "spare output obstructions removed: [llength $removed], kept: [expr {[llength $metal2_obstructions] - [llength $removed]}]"

# spare diodes
# An antenna that the jumpers of the scratch route leave is repaired with the free spare
# diode nearest to the violating pin. Its pin A joins the net, and the nets are routed again.
set free_diodes {}
foreach inst [$block getInsts] {
  if {![string match spare_*_diode [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
  if {[[$inst findITerm A] getNet] eq "NULL"} { lappend free_diodes $inst }
}
puts "free spare diodes: [llength $free_diodes]"
proc connect_spare_diode {pin net} {
  global block free_diodes
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} { error "antenna pin $pin is not in the database" }
  set box [[$inst findITerm [file tail $pin]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach diode $free_diodes {
    set box [[$diode findITerm A] getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $diode] }
  }
  if {$best eq ""} { error "no free spare diode is left for $pin" }
  lassign $best gap diode
  reconnect [$diode findITerm A] [$block findNet $net]
  set free_diodes [lsearch -all -inline -not -exact $free_diodes $diode]
  puts [format "%s on %s at %s, %.1f um away" [$diode getName] $net $pin [ord::dbu_to_microns $gap]]
  return [list [$diode getName] $net]
}

# scratch route
# The changed nets are routed in a session of their own, read from DEF, in which every
# other net is special wiring. A detailed route on this database would also move their
# neighbours' wires and the clock trunks. The .odb crashed in such a session, the DEF did not.
# New wiring stays on Metal4 and below, so that Via4 and Metal5 keep the start's masks.
# An antenna that the jumpers leave gets a spare diode. A second jumper pass with a margin
# of 60% in place of 30% put in the same jumpers and left the same antenna (release 1.3's
# ECO of run r24).
#
# A held signal net that the router cannot route around, as a short or a spacing violation
# against a changed net, is taken up and routed again with the changed nets, its Via4 and
# Metal5 held as theirs. In run r37 the tie net of a cluster whose nor2 the patch took could
# reach its inverter's input only across the held Metal2 of the output net beside it.
proc blocking_nets {report} {
  global block names
  set found {}
  set input [open $report]
  foreach line [split [read $input] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set listed 0
    set others {}
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      if {[$net getName] in $names} { set listed 1 } else { lappend others $net }
    }
    if {!$listed} continue
    foreach net $others {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[$net getName] ni $found} { lappend found [$net getName] }
    }
  }
  close $input
  return $found
}
proc take_up {name} {
  global block names held upper_before taken_up
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    set shapes [wire_upper_shapes [$net getWire]]
    if {[llength $shapes] > 0} {
      dict set upper_before $name $shapes
      dict set held $name [lindex [split_upper $block $name [wire_records [$net getWire]]] 1]
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  lappend names $name
  lappend taken_up $name
  puts "held net $name taken up and routed again"
}
set scratch [file rootname $::env(STAGE_DB)]_scratch
set diodes {}
set taken_up {}
for {set attempt 1} {1} {incr attempt} {
  if {[scratch_route $names $scratch Metal4 $held]} break
  if {$attempt == 4 || ![file exists $scratch/antennas.txt] || ![file exists $scratch/route_drc.rpt]} {
    error "the scratch route of the changed nets failed"
  }
  if {[file size $scratch/route_drc.rpt] > 0} {
    set blocking [blocking_nets $scratch/route_drc.rpt]
    if {[llength $blocking] == 0} { error "the scratch route of the changed nets failed" }
    foreach name $blocking { take_up $name }
    continue
  }
  set input [open $scratch/antennas.txt]
  set violating {}
  foreach line [split [read $input] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} { dict set violating $pin $net }
  }
  close $input
  if {[dict size $violating] == 0} { error "the scratch route failed without an antenna violation" }
  dict for {pin net} $violating { lappend diodes [connect_spare_diode $pin $net] }
}
puts "spare diodes connected: [llength $diodes]"
puts "held nets taken up: [llength $taken_up]"

# splice
set spliced [read_wires $block $scratch/wires.txt]
if {[lsort $spliced] ne [lsort $names]} { error "the scratch route returned other nets than the changed ones" }
puts "nets rerouted: [llength $spliced]"

# antennas of the changed nets
set antennas 0
foreach name $names {
  incr antennas [check_antennas -net $name]
}
puts "antenna violations on the changed nets: $antennas"
if {$antennas > 0} { error "$antennas changed nets break the antenna rule" }

# Via4 and Metal5 before and after
set differing 0
set added 0
set held5_counts {}
foreach name $names {
  set after [wire_upper_shapes [[$block findNet $name] getWire]]
  if {![dict exists $upper_before $name]} {
    incr added [llength $after]
    continue
  }
  set before [dict get $upper_before $name]
  set counts {}
  foreach shapes [list $before $after] {
    lappend counts [llength [lsearch -all -index 0 $shapes via]] [llength [lsearch -all -index 0 $shapes Metal5]]
  }
  lassign $counts via_before metal_before via_after metal_after
  dict set held5_counts $name $counts
  puts "held5 $name: Via4 $via_before before, $via_after after; Metal5 $metal_before before, $metal_after after"
  if {$after ne $before} { incr differing }
}
puts "held5 nets whose Via4 or Metal5 shapes differ: $differing"
puts "Via4 and Metal5 shapes on the other changed nets: $added"
if {$differing > 0 || $added > 0} { error "the route changed Via4 or Metal5" }

write_db $::env(STAGE_DB)

# every other net and obstruction as before
if {![held_wires_unchanged $::env(PREVIOUS_DB) $::env(STAGE_DB) [concat $changed $taken_up] $scratch $removed]} {
  file delete $::env(STAGE_DB)
  error "wires outside the changed nets or obstructions differ from $::env(PREVIOUS_DB)"
}

set report [open $::env(REPORT_DIR)/eco_route.txt w]
foreach diode $diodes { puts $report "connected [join $diode]" }
foreach name $taken_up { puts $report "taken up $name" }
foreach line $unblocked { puts $report "unblocked $line" }
dict for {name counts} $held5_counts {
  lassign $counts via_before metal_before via_after metal_after
  puts $report "held5 $name Via4 $via_before $via_after Metal5 $metal_before $metal_after"
}
foreach name $names { puts $report "rerouted $name" }
close $report
