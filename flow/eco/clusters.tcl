# spare clusters of the start block, located by their tie cells
proc read_clusters {block} {
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_tielo$} [$inst getName] -> index]} continue
    set box [$inst getBBox]
    dict set clusters $index [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[dict size $clusters] == 0} { error "the database holds no spare cluster" }
  return $clusters
}

proc nearest_cluster {clusters x y} {
  set best ""
  dict for {index centre} $clusters {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $index $distance] }
  }
  return [lindex $best 0]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A constant 0 is the cluster's tie net. A constant 1 takes the cluster's tiehi, whose output
# is open in the start. Returns the net and whether the tiehi was taken here.
proc tie_net {block index value} {
  if {$value == 0} {
    set net [$block findNet spare_${index}_low]
    if {$net eq "NULL"} { error "cluster $index has no net spare_${index}_low" }
    return [list $net 0]
  }
  set net [$block findNet spare_${index}_high]
  if {$net ne "NULL"} { return [list $net 0] }
  set tiehi [$block findInst spare_${index}_tiehi]
  if {$tiehi eq "NULL"} { error "cluster $index has no tiehi" }
  set output [$tiehi findITerm L_HI]
  if {[$output getNet] ne "NULL"} { error "spare_${index}_tiehi already drives [[$output getNet] getName]" }
  set net [odb::dbNet_create $block spare_${index}_high]
  reconnect $output $net
  return [list $net 1]
}

# Via4 and Metal5 shapes of a net's wire in the start
proc upper_shapes {net} {
  set via4 0
  set metal5 0
  if {[$net getWire] eq "NULL"} { return {0 0} }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind object
    if {$kind eq "via"} {
      if {[[$object getTopLayer] getName] eq "Metal5"} { incr via4 }
    } elseif {[$object getName] eq "Metal5"} {
      incr metal5
    }
  }
  return [list $via4 $metal5]
}

# Spare cells and tie nets are dont_touch, which odb enforces on every connection, so the
# flag is lifted for the change alone.
proc reconnect {iterm net} {
  set objects [list [$iterm getInst]]
  if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
  if {$net ne "NULL"} { lappend objects $net }
  set held {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {$net ne "NULL"} { $iterm connect $net }
  foreach object $held { $object setDoNotTouch 1 }
}

# cells against the start: added, removed, moved and resized, and the fill among them
proc compare_cells {start_block block} {
  set start_cells {}
  foreach inst [$start_block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set counts [dict create added 0 removed 0 moved 0 resized 0 fill_added 0 fill_removed 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      dict incr counts added
      if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { dict incr counts fill_added }
      continue
    }
    lassign [dict get $start_cells $name] master location orient status
    if {[[$inst getMaster] getName] ne $master} { dict incr counts resized }
    if {[list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [list $location $orient $status]} {
      dict incr counts moved
    }
    dict unset start_cells $name
  }
  dict for {name record} $start_cells {
    dict incr counts removed
    if {[string match sg13g2_fill_* [lindex $record 0]]} { dict incr counts fill_removed }
  }
  return $counts
}

# Metal2 obstructions by columns of 10 um, with the layer figures that the boxed-pin test needs
proc obstruction_columns {block} {
  set tech [[$block getDataBase] getTech]
  set metal2 [$tech findLayer Metal2]
  set dbu [$block getDbUnitsPerMicron]
  set columns [dict create bin [expr {10 * $dbu}] half_width [expr {[$metal2 getWidth] / 2}] \
    spacing [$metal2 getSpacing] run [expr {round([$metal2 getArea] * $dbu * $dbu / [$metal2 getWidth])}] \
    tracks [[$block findTrackGrid $metal2] getGridX] bins {}]
  set bin [dict get $columns bin]
  set bins {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $metal2} continue
    for {set key [expr {[$box xMin] / $bin}]} {$key <= [$box xMax] / $bin} {incr key} {
      dict lappend bins $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set columns bins $bins
  return $columns
}

# Whether a pin's Metal2 tracks leave no run for a pad of the layer's minimum area between
# the obstructions around it, as beside the obstructed output of a spare sg13g2_nor2_1 (its
# B input). Such a pin can be left on Metal2 only sideways.
proc boxed_pin {iterm columns} {
  dict with columns {}
  set shapes 0
  foreach geometry [$iterm getGeometries] {
    if {[[lindex $geometry 0] getName] ne "Metal1"} continue
    incr shapes
    set rect [lindex $geometry 1]
    lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x1 y1 x2 y2
    set first [expr {max(0, [lsearch -sorted -integer -bisect $tracks $x1])}]
    foreach x [lrange $tracks $first end] {
      if {$x < $x1} continue
      if {$x > $x2} break
      set blocked {}
      foreach key [list [expr {$x / $bin - 1}] [expr {$x / $bin}] [expr {$x / $bin + 1}]] {
        if {![dict exists $bins $key]} continue
        foreach obstacle [dict get $bins $key] {
          lassign $obstacle ox1 oy1 ox2 oy2
          if {$ox2 + $spacing <= $x - $half_width || $ox1 - $spacing >= $x + $half_width} continue
          lappend blocked [list [expr {$oy1 - $spacing}] [expr {$oy2 + $spacing}]]
        }
      }
      set free [expr {$y1 - $run}]
      set end [expr {$y2 + $run}]
      foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $end $end]]] {
        lassign $interval low high
        if {$low - $free >= $run && max($free + $half_width, $y1) <= min($low - $half_width, $y2)} { return 0 }
        set free [expr {max($free, $high)}]
      }
    }
  }
  return [expr {$shapes > 0}]
}
