source [file join [file dirname [info script]] changes.tcl]
source [file join [file dirname [info script]] clusters.tcl]
source [file join [file dirname [info script]] .. held_shapes.tcl]
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set changes [read_changes $::env(ECO_CHANGES)]

# the start, for its wiring and as the reference of every instance
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_DB)
set start_block [[$start_db getChip] getBlock]

# patch gates
set gates {}
foreach {name master} [dict get $changes patch] { dict set gates $name $master }
set gate_pins {}
foreach entry [dict get $changes pin] {
  lassign $entry name pin net
  if {![dict exists $gates $name]} { error "pin of unknown patch gate: $entry" }
  dict lappend gate_pins $name $pin $net
}
set changed {}
foreach name [concat [dict get $changes nets] [dict get $changes gone]] { dict set changed $name 1 }

# free spares by type
# A spare is free while its output is open and its inputs are on its cluster's tie net.
set spare_types {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  set master [[$inst getMaster] getName]
  if {$master ni $spare_types} continue
  set open 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { set open 0 }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_low")} { set open 0 }
  }
  if {$open} { dict lappend free $master $inst }
}

proc overlaps {a b} {
  lassign $a a_x1 a_y1 a_x2 a_y2
  lassign $b b_x1 b_y1 b_x2 b_y2
  return [expr {$a_x1 < $b_x2 && $b_x1 < $a_x2 && $a_y1 < $b_y2 && $b_y1 < $a_y2}]
}
proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# spares that a boxed tie pin leans on
# A boxed tie pin (see boxed_pin) can reach its tie net through Metal2 run sideways to a pin
# of a neighbouring spare, as in the start. Taking that neighbour puts a patch net on the pin
# right beside the boxed one, and on cluster 73 of run r25 the route of the tie net then found
# no clean way out of the boxed pin. Such a neighbour is held back from the assignment.
set columns [obstruction_columns $start_block]
set held_back {}
set boxed 0
foreach inst [$start_block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} continue
    if {![boxed_pin $iterm $columns]} continue
    incr boxed
    set pin [box_rect [$iterm getBBox]]
    set joined {}
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape kind object
      set layers [expr {$kind eq "via" ? [list [$object getBottomLayer] [$object getTopLayer]] : [list $object]}]
      set rect [lrange $shape end-3 end]
      if {"Metal2" in [lmap layer $layers {$layer getName}] && [overlaps $rect $pin]} { lappend joined $rect }
    }
    foreach other [$net getITerms] {
      set neighbour [[$other getInst] getName]
      if {$neighbour eq [$inst getName] || ![string match spare_* $neighbour]} continue
      foreach rect $joined {
        if {[overlaps [box_rect [$other getBBox]] $rect]} {
          dict set held_back $neighbour "[$inst getName]/[[$iterm getMTerm] getName]"
          break
        }
      }
    }
  }
}
dict for {master instances} $free {
  dict set free $master [lmap inst $instances {
    if {[dict exists $held_back [$inst getName]]} continue
    set inst
  }]
}
puts "boxed tie pins: $boxed, spares held back beside them: [dict size $held_back]"

# obstacles, in bins of 10 um
# Metal2 shapes of the start's wiring are kept where they come near a spare cell, each with
# the net that owns it. The spare clusters' obstructions over their open outputs are kept too.
set bin [expr {10 * $dbu}]
proc bins_of {rect} {
  lassign $rect x1 y1 x2 y2
  set keys {}
  for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
    for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}
set near_spares {}
foreach inst [$start_block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [box_rect [$inst getBBox]] x1 y1 x2 y2
  foreach key [bins_of [list [expr {$x1 - $dbu}] [expr {$y1 - $dbu}] [expr {$x2 + $dbu}] [expr {$y2 + $dbu}]]] {
    dict set near_spares $key 1
  }
}
set metal2_bins {}
proc add_shape {rect owner} {
  set keys [bins_of $rect]
  foreach key $keys {
    if {[dict exists $::near_spares $key]} {
      foreach key $keys { dict lappend ::metal2_bins $key [list $rect $owner] }
      return
    }
  }
}
set metal2 [$tech findLayer Metal2]
foreach net [$start_block getNets] {
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape kind object
      set layers [expr {$kind eq "via" ? [list [$object getBottomLayer] [$object getTopLayer]] : [list $object]}]
      if {[lsearch -exact [lmap layer $layers {$layer getName}] Metal2] >= 0} {
        add_shape [lrange $shape end-3 end] [$net getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"Metal2" in $layers} { add_shape [box_rect $box] [$net getName] }
    }
  }
}
foreach obstruction [$start_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal2"} { add_shape [box_rect $box] obstruction }
}

# pin access
# A landing is a Metal2 track inside the pin with 0.36 um clear all round, room for the Via1
# pad and its spacing. Shapes of the pin's own net and of the nets in the ignore list are no
# obstacle, and neither is the obstruction over the cell's own output.
proc overlaps_any {rect others} {
  foreach other $others {
    if {[overlaps $rect $other]} { return 1 }
  }
  return 0
}
set metal2_x [[$block findTrackGrid $metal2] getGridX]
set clearance [expr {round(0.36 * $dbu)}]
# Returns name, direction and verdict of each signal pin, up to the first pin without a
# landing where asked.
proc pin_access {inst ignore {to_first_miss 0}} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs [box_rect [$iterm getBBox]] }
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set skip $ignore
    if {[$iterm getNet] ne "NULL"} { lappend skip [[$iterm getNet] getName] }
    lassign [box_rect [$iterm getBBox]] x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    set reachable 0
    set first [lsearch -sorted -integer -bisect $::metal2_x $x1]
    foreach x [lrange $::metal2_x [expr {max(0, $first)}] end] {
      if {$x < $x1} continue
      if {$x > $x2} break
      set landing [list [expr {$x - $::clearance}] [expr {$y - $::clearance}] [expr {$x + $::clearance}] [expr {$y + $::clearance}]]
      set blocked 0
      foreach key [bins_of $landing] {
        if {![dict exists $::metal2_bins $key]} continue
        foreach entry [dict get $::metal2_bins $key] {
          lassign $entry rect owner
          if {![overlaps $rect $landing] || $owner in $skip} continue
          if {$owner eq "obstruction" && [overlaps_any $rect $outputs]} continue
          set blocked 1
          break
        }
        if {$blocked} break
      }
      if {!$blocked} {
        set reachable 1
        break
      }
    }
    lappend pins [list [[$iterm getMTerm] getName] [expr {[$iterm isOutputSignal] ? "output" : "input"}] $reachable]
    if {!$reachable && $to_first_miss} break
  }
  return $pins
}
proc pins_reachable {inst ignore} {
  foreach pin [pin_access $inst $ignore 1] {
    if {![lindex $pin 2]} { return 0 }
  }
  return 1
}

# pin access of every spare cell in the start
# The test is the assignment's: the cluster's tie net is routed again once one of its spares
# is taken, so its wiring is no obstacle. The count with the tie net held is reported beside.
set report [open $::env(REPORT_DIR)/spare_pins.txt w]
set spare_count 0
set pin_count 0
set unreachable 0
set unreachable_tie_held 0
set blocked_spares 0
foreach name [lsort -dictionary [lmap inst [$start_block getInsts] {$inst getName}]] {
  if {![regexp {^spare_(\d+)_} $name -> cluster]} continue
  set inst [$start_block findInst $name]
  incr spare_count
  set blocked 0
  foreach pin [pin_access $inst spare_${cluster}_low] {
    lassign $pin pin_name direction reachable
    puts $report [format "%-24s %-6s %-6s %s" $name $pin_name $direction [expr {$reachable ? "reachable" : "unreachable"}]]
    incr pin_count
    if {!$reachable} {
      incr unreachable
      set blocked 1
    }
  }
  incr blocked_spares $blocked
  foreach pin [pin_access $inst {}] {
    if {![lindex $pin 2]} { incr unreachable_tie_held }
  }
}
close $report
puts "spare pins: $pin_count on $spare_count spare cells, $unreachable without a free Metal2 landing, on $blocked_spares cells\
  ($unreachable_tie_held with the tie nets held)"

# assignment
# Each patch gate takes the free spare of its type nearest the mean of its nets' centres
# (placed pins only) whose pins all have a free Metal2 landing. The wires of the changed nets
# and of the spare's own tie net are no obstacle, since they are routed again. A gate that
# connects only to other patch gates waits for them. The obstruction over a taken output stays
# here, and the route removes it along with every other layout change.
proc net_centre {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "patch net $name is not in the database" }
  set points {}
  foreach iterm [$net getITerms] { lappend points [inst_centre [$iterm getInst]] }
  foreach bterm [$net getBTerms] {
    lassign [box_rect [$bterm getBBox]] x1 y1 x2 y2
    lappend points [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
  if {[llength $points] == 0} { return "" }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set assigned {}
set used_clusters {}
set tie_nets {}
set taken_ties {}
set pending [lsort -dictionary [dict keys $gates]]
while {[llength $pending] > 0} {
  set waiting {}
  foreach name $pending {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin net} [dict get $gate_pins $name] {
      if {$net in {tie0 tie1}} continue
      set centre [net_centre $net]
      if {$centre eq ""} continue
      incr sum_x [lindex $centre 0]
      incr sum_y [lindex $centre 1]
      incr count
    }
    if {$count == 0} {
      lappend waiting $name
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]

    set master [dict get $gates $name]
    if {![dict exists $free $master]} { error "no free $master left for $name" }
    set candidates {}
    foreach inst [dict get $free $master] {
      lassign [inst_centre $inst] spare_x spare_y
      lappend candidates [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $inst]
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance inst
      regexp {^spare_(\d+)_} [$inst getName] -> cluster
      if {[pins_reachable $inst [concat [dict keys $changed] spare_${cluster}_low]]} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq ""} { error "no free $master with Metal2 access for $name" }
    dict set free $master [lsearch -all -inline -exact -not [dict get $free $master] $chosen]

    # connections
    foreach {pin net} [dict get $gate_pins $name] {
      set iterm [$chosen findITerm $pin]
      if {$iterm eq "NULL"} { error "$master has no pin $pin" }
      if {$net eq "tie0"} continue
      if {$net eq "tie1"} {
        lassign [tie_net $block $cluster 1] tie taken
        if {$taken} { lappend taken_ties spare_${cluster}_tiehi sg13g2_tiehi }
        reconnect $iterm $tie
        dict set tie_nets [$tie getName] 1
        continue
      }
      reconnect $iterm [$block findNet $net]
    }
    foreach iterm [$chosen getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { error "[$chosen getName] output left open for $name" }
    }
    dict set used_clusters $cluster 1
    dict set assigned $name [list [$chosen getName] $master [expr {$distance / double($dbu)}]]
  }
  if {[llength $waiting] == [llength $pending]} {
    error "no placed neighbour for $waiting"
  }
  set pending $waiting
}
puts "spares used: [dict size $assigned] in [dict size $used_clusters] clusters"

# every instance as in the start
# No cell is added, removed, moved or resized, fill included.
set cells [compare_cells $start_block $block]
puts "start cells moved: [dict get $cells moved], added [dict get $cells added], removed [dict get $cells removed],\
  resized [dict get $cells resized]"
puts "fill cells added: [dict get $cells fill_added], removed [dict get $cells fill_removed]"
if {[dict get $cells added] + [dict get $cells removed] + [dict get $cells moved] + [dict get $cells resized] > 0} {
  error "the assignment changed the cells of the start"
}

# change list for the route, with the tie nets of the clusters whose spares were taken
set nets [dict get $changes nets]
set held5 [dict get $changes held5]
foreach cluster [dict keys $used_clusters] { dict set tie_nets spare_${cluster}_low 1 }
foreach name [dict keys $tie_nets] {
  if {$name in $nets} continue
  lappend nets $name
  lassign [upper_shapes [$block findNet $name]] via4 metal5
  if {$via4 + $metal5 > 0} {
    lappend held5 $name
    puts "$name: $via4 Via4, $metal5 Metal5"
  }
}
dict set changes nets [lsort $nets]
dict set changes held5 [lsort $held5]
dict for {name record} $assigned {
  dict lappend changes used {*}[lrange $record 0 1]
}
dict lappend changes used {*}$taken_ties
write_changes $::env(ECO_ASSIGNED) $changes
puts "nets to reroute: [llength $nets], [llength [dict get $changes gone]] routed nets gone"

# report
set report [open $::env(REPORT_DIR)/eco_place.txt w]
puts $report "spares used [dict size $assigned]"
puts $report "boxed tie pins $boxed, spares held back beside them [dict size $held_back]"
puts $report "clusters used [dict size $used_clusters]"
puts $report "start cells moved [dict get $cells moved]"
puts $report "cells added [dict get $cells added]"
puts $report "cells removed [dict get $cells removed]"
puts $report "cells resized [dict get $cells resized]"
puts $report "fill cells added [dict get $cells fill_added]"
puts $report "fill cells removed [dict get $cells fill_removed]"
puts $report "nets to reroute [llength $nets]"
puts $report "spare pins $pin_count on $spare_count spare cells, $unreachable without a free Metal2 landing\
  ($unreachable_tie_held with the tie nets held)"
dict for {name pin} $held_back { puts $report "held back $name beside $pin" }
foreach name [lsort -dictionary [dict keys $assigned]] {
  lassign [dict get $assigned $name] spare master distance
  set inst [$block findInst $spare]
  lassign [$inst getLocation] x y
  puts $report [format "assigned %s %s to %s at %.2f %.2f, %.2f um from its target" $name $master $spare \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
close $report

write_db $::env(STAGE_DB)
