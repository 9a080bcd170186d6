source [file join [file dirname [info script]] changes.tcl]
source [file join [file dirname [info script]] .. held_shapes.tcl]
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set changes [read_changes $::env(ECO_CHANGES)]

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
  lassign $a a_x1 a_y1 a_x2 a_y2
  lassign $b b_x1 b_y1 b_x2 b_y2
  return [expr {$a_x1 < $b_x2 && $b_x1 < $a_x2 && $a_y1 < $b_y2 && $b_y1 < $a_y2}]
}

# new cells
set added {}
foreach {name master} [dict get $changes added] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "added cell $name is not in the database" }
  if {[[$inst getMaster] getName] ne $master} { error "added cell $name is not a $master" }
  if {[$inst isPlaced]} { error "added cell $name is already placed" }
  dict set added $name $inst
}
foreach {name master} [dict get $changes removed] {
  if {[$block findInst $name] ne "NULL"} { error "removed cell $name is still in the database" }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] && ![dict exists $added [$inst getName]]} { error "[$inst getName] is unplaced and not a new cell" }
}
puts "new cells: [dict size $added]"

# area of the change
set x_low 1e12
set y_low 1e12
set x_high -1e12
set y_high -1e12
foreach inst [dict values $added] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {![[$other getInst] isPlaced]} continue
      lassign [box_rect [[$other getInst] getBBox]] x1 y1 x2 y2
      set x_low [expr {min($x_low, $x1)}]
      set y_low [expr {min($y_low, $y1)}]
      set x_high [expr {max($x_high, $x2)}]
      set y_high [expr {max($y_high, $y2)}]
    }
  }
}
set margin [expr {40 * $dbu}]
set area [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]]

# obstacles, in bins of 10 um
# The wires of every other net stay where they are, patches included, so a new cell only
# goes where each of its pins has a free Metal2 landing. Wires of the changed nets are not
# obstacles.
set bin [expr {10 * $dbu}]
proc add_shape {bins_name rect {owner ""}} {
  upvar $bins_name bins
  lassign $rect x1 y1 x2 y2
  for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
    for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
      dict lappend bins $i,$j [list $rect $owner]
    }
  }
}
proc find_shapes {bins_name rect} {
  upvar $bins_name bins
  lassign $rect x1 y1 x2 y2
  set found {}
  for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
    for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
      if {![dict exists $bins $i,$j]} continue
      foreach entry [dict get $bins $i,$j] {
        if {[overlaps [lindex $entry 0] $rect]} { lappend found $entry }
      }
    }
  }
  return $found
}

set metal2 [$tech findLayer Metal2]
set changed {}
foreach name [dict get $changes nets] { dict set changed $name 1 }
set metal2_bins {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      set rect [lrange $shape end-3 end]
      if {![overlaps $rect $area]} continue
      lassign $shape kind object
      if {$kind eq "via"} {
        set layers [list [$object getBottomLayer] [$object getTopLayer]]
      } else {
        set layers [list $object]
      }
      if {$metal2 in $layers} { add_shape metal2_bins $rect }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [box_rect $box]
      if {![overlaps $rect $area]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      if {$metal2 in $layers} { add_shape metal2_bins $rect }
    }
  }
}
set cell_bins {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set rect [box_rect [$inst getBBox]]
  if {![overlaps $rect $area]} continue
  set fill [expr {[[$inst getMaster] getName] in {sg13g2_fill_1 sg13g2_fill_2}}]
  add_shape cell_bins $rect [expr {$fill ? [$inst getName] : ""}]
}

# pin access
# A landing is a Metal2 track inside the pin with 0.36 um clear all round, room for the
# Via1 pad and its spacing.
set metal2_x [[$block findTrackGrid $metal2] getGridX]
set clearance [expr {round(0.36 * $dbu)}]
proc pins_reachable {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [box_rect [$iterm getBBox]] x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    set reachable 0
    foreach x $::metal2_x {
      if {$x < $x1} continue
      if {$x > $x2} break
      set landing [list [expr {$x - $::clearance}] [expr {$y - $::clearance}] [expr {$x + $::clearance}] [expr {$y + $::clearance}]]
      if {[llength [find_shapes ::metal2_bins $landing]] == 0} {
        set reachable 1
        break
      }
    }
    if {!$reachable} { return 0 }
  }
  return 1
}

# sites
# Each new cell takes the free site nearest the mean of its nets' centres (placed pins only)
# at which all its pins reach Metal2, and the fill there is taken out. A cell that connects
# only to other new cells waits for them.
set rows [lmap row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  list $row_y $row_x [expr {$row_x + [$row getSiteCount] * [[$row getSite] getWidth]}] [$row getOrient]
}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr {30 * $dbu}]
set reach_y [expr {6 * $row_height}]
set targets {}
set fill_removed {}
set pending [dict values $added]
while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set centres {}
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
        lassign [box_rect [[$other getInst] getBBox]] x1 y1 x2 y2
        lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      }
      foreach bterm [$net getBTerms] {
        lassign [box_rect [$bterm getBBox]] x1 y1 x2 y2
        lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      }
      if {[llength $centres] == 0} continue
      set net_x 0
      set net_y 0
      foreach centre $centres {
        incr net_x [lindex $centre 0]
        incr net_y [lindex $centre 1]
      }
      incr sum_x [expr {$net_x / [llength $centres]}]
      incr sum_y [expr {$net_y / [llength $centres]}]
      incr count
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {$sum_x / $count - $width / 2}]
    set y [expr {$sum_y / $count - $row_height / 2}]
    dict set targets [$inst getName] [list $x $y]

    set candidates {}
    foreach row $rows {
      lassign $row row_y row_x_low row_x_high orient
      if {abs($row_y - $y) > $reach_y} continue
      set first [expr {$row_x_low + max(0, ($x - $reach_x - $row_x_low) / $site_width) * $site_width}]
      set last [expr {min($x + $reach_x, $row_x_high - $width)}]
      for {set site_x $first} {$site_x <= $last} {incr site_x $site_width} {
        lappend candidates [list [expr {abs($site_x - $x) + abs($row_y - $y)}] $site_x $row_y $orient]
      }
    }
    set chosen {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance site_x row_y orient
      set footprint [list $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $row_height}]]
      set free 1
      foreach entry [find_shapes cell_bins $footprint] {
        if {[lindex $entry 1] eq ""} {
          set free 0
          break
        }
      }
      if {!$free} continue
      $inst setOrient $orient
      $inst setLocation $site_x $row_y
      if {[pins_reachable $inst]} {
        set chosen $footprint
        break
      }
    }
    if {$chosen eq ""} { error "no free site with Metal2 access near the target of [$inst getName]" }
    $inst setPlacementStatus PLACED
    foreach entry [find_shapes cell_bins $chosen] {
      set name [lindex $entry 1]
      if {$name eq "" || [dict exists $fill_removed $name]} continue
      odb::dbInst_destroy [$block findInst $name]
      dict set fill_removed $name 1
    }
    add_shape cell_bins $chosen
  }
  if {[llength $waiting] == [llength $pending]} {
    error "no placed neighbour for [lmap inst $waiting {$inst getName}]"
  }
  set pending $waiting
}
puts "fill cells removed: [dict size $fill_removed]"

# start cells held
set start {}
set chosen_sites {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    dict set chosen_sites $inst [list [$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set start $inst [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
  if {![$inst isFixed]} { $inst setPlacementStatus FIRM }
}

# legalizer as a check
# The sites are legal already, so the legalizer must leave every cell where it is.
detailed_placement
foreach {inst record} $start {
  $inst setPlacementStatus [lindex $record 0]
}

# no cell moved
set moved {}
foreach {inst record} $start {
  if {[list [$inst getLocation] [$inst getOrient]] ne [lrange $record 1 2]} { lappend moved [$inst getName] }
}
puts "start cells moved: [llength $moved]"
if {[llength $moved] > 0} { error "detailed placement moved start cells: [lrange $moved 0 9]" }
foreach {inst site} $chosen_sites {
  if {[list [$inst getLocation] [$inst getOrient]] ne $site} { error "detailed placement moved [$inst getName] off its site" }
}

# supplies
global_connect
foreach inst [dict values $added] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
check_placement -verbose

# report
set report [open $::env(REPORT_DIR)/eco_place.txt w]
puts $report "fill cells removed [dict size $fill_removed]"
puts $report "start cells moved [llength $moved]"
foreach {name inst} $added {
  lassign [dict get $targets $name] x y
  lassign [$inst getLocation] site_x site_y
  puts $report [format "placed %s %s at %.2f %.2f %s, %.2f um from its target" $name [[$inst getMaster] getName] \
    [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}] [$inst getOrient] \
    [expr {(abs($site_x - $x) + abs($site_y - $y)) / double($dbu)}]]
}
close $report

write_db $::env(STAGE_DB)
