# routed wires of a few nets, as text that another database of the same design can take
# Cells, pins and vias go by name. A junction is kept as its index in the written wire, and
# reading maps it to the index in the new one. A patch's corners are read from the wire data,
# since the decoder returns them only through reference arguments.
proc wire_records {wire} {
  set decoder [odb::dbWireDecoder]
  set kinds [dict create \
    $odb::dbWireDecoder_PATH path $odb::dbWireDecoder_JUNCTION junction $odb::dbWireDecoder_SHORT short \
    $odb::dbWireDecoder_VWIRE vwire $odb::dbWireDecoder_POINT point $odb::dbWireDecoder_POINT_EXT point_ext \
    $odb::dbWireDecoder_VIA via $odb::dbWireDecoder_TECH_VIA tech_via $odb::dbWireDecoder_RECT rect \
    $odb::dbWireDecoder_ITERM iterm $odb::dbWireDecoder_BTERM bterm $odb::dbWireDecoder_RULE rule]
  set records {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set kind [dict get $kinds $op]
    switch $kind {
      path { set fields [list [[$decoder getLayer] getName] [$decoder getWireType]] }
      junction - short - vwire { set fields [list [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      point { set fields [concat [$decoder getPoint] [$decoder getJunctionId]] }
      point_ext { set fields [concat [$decoder getPoint_ext] [$decoder getJunctionId]] }
      via { set fields [list [[$decoder getVia] getName] [$decoder getJunctionId]] }
      tech_via { set fields [list [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      rect {
        set index [$decoder getJunctionId]
        set fields [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
      }
      iterm { set fields [list [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]] }
      bterm { set fields [list [[$decoder getBTerm] getName]] }
      rule { continue }
    }
    lappend records [concat [list $kind] $fields]
  }
  return $records
}

proc write_wires {block names path} {
  set output [open $path w]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { error "$name has no wire to write" }
    puts $output [list net $name]
    foreach record [wire_records $wire] { puts $output $record }
  }
  close $output
}

# A net with a non-default rule gets that rule's layer widths on every path, as the router
# gave them.
proc encode_wire {net records} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set rule [$net getNonDefaultRule]
  set junctions {}
  foreach record $records {
    set fields [lassign $record kind]
    switch $kind {
      path {
        lassign $fields layer type
        set layer [$tech findLayer $layer]
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        }
      }
      junction {
        lassign $fields junction layer type
        if {$rule eq "NULL"} {
          $encoder newPath [dict get $junctions $junction] $type
        } else {
          $encoder newPath [dict get $junctions $junction] $type [$rule getLayerRule [$tech findLayer $layer]]
        }
      }
      short {
        lassign $fields junction layer type
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
      }
      vwire {
        lassign $fields junction layer type
        $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
      }
      point {
        lassign $fields x y junction
        dict set junctions $junction [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $fields x y extension junction
        dict set junctions $junction [$encoder addPoint $x $y $extension]
      }
      via {
        lassign $fields name junction
        set via [$block findVia $name]
        if {$via eq "NULL"} { error "via $name of [$net getName] is not in the database" }
        dict set junctions $junction [$encoder addVia $via]
      }
      tech_via {
        lassign $fields name junction
        dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
      }
      rect { $encoder addRect {*}$fields }
      iterm {
        lassign $fields inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm { $encoder addBTerm [$block findBTerm [lindex $fields 0]] }
    }
  }
  $encoder end
}

# wires written by write_wires, as a dictionary of records by net name
proc load_wires {path} {
  set wires {}
  set name ""
  set input [open $path]
  while {[gets $input line] >= 0} {
    if {[lindex $line 0] eq "net"} {
      set name [lindex $line 1]
      dict set wires $name {}
    } elseif {$name eq ""} {
      close $input
      error "$path: a record comes before the first net"
    } else {
      dict lappend wires $name $line
    }
  }
  close $input
  return $wires
}

proc read_wires {block path} {
  set names {}
  dict for {name records} [load_wires $path] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$name is not in the database" }
    encode_wire $net $records
    lappend names $name
  }
  return $names
}

# Via4 and Metal5
# A wire's records are cut at each path into pieces. The router writes every segment, via
# and patch as a path of its own, so a piece is either wholly on Via4 and Metal5 or wholly
# below them. Returns the pieces below and the pieces above as two lists of records. A piece
# that has both, or a junction, which would tie pieces together, stops the split.
proc via_layers {block kind name} {
  set tech [[$block getDataBase] getTech]
  set via [expr {$kind eq "via" ? [$block findVia $name] : [$tech findVia $name]}]
  if {$via eq "NULL"} { error "via $name is not in the database" }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc split_upper {block name records} {
  set lower {}
  set upper {}
  set piece {}
  foreach record [concat $records [list end]] {
    set kind [lindex $record 0]
    if {$kind in {junction short vwire}} { error "the wire of $name has a junction and cannot be split at Metal5" }
    if {$kind in {path end} && [llength $piece] > 0} {
      set layer [lindex $piece 0 1]
      set started 0
      set above 0
      set below 0
      foreach part $piece {
        switch [lindex $part 0] {
          point - point_ext {
            if {$started} { if {$layer eq "Metal5"} { incr above } else { incr below } }
            set started 1
          }
          via - tech_via {
            lassign [via_layers $block [lindex $part 0] [lindex $part 1]] bottom top
            if {$bottom eq "Metal4"} { incr above } else { incr below }
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
          }
          rect { if {$layer eq "Metal5"} { incr above } else { incr below } }
        }
      }
      if {$above > 0 && $below > 0} { error "a path of $name has shapes on Metal5 or Via4 and below" }
      if {$above > 0} { lappend upper {*}$piece } else { lappend lower {*}$piece }
      set piece {}
    }
    if {$kind ne "end"} { lappend piece $record }
  }
  return [list $lower $upper]
}

# Via4 and Metal5 shapes of a wire, sorted, each as {via name x y x1 y1 x2 y2} or
# {Metal5 x1 y1 x2 y2}, from wire_shapes of held_shapes.tcl
proc wire_upper_shapes {wire} {
  set shapes {}
  foreach shape [wire_shapes $wire] {
    set box [lassign $shape kind object]
    if {$kind eq "via"} {
      if {[[$object getBottomLayer] getName] eq "Metal4"} { lappend shapes [concat [list via [$object getName]] $box] }
    } elseif {[$object getName] eq "Metal5"} {
      lappend shapes [concat [list Metal5] $box]
    }
  }
  return [lsort $shapes]
}

# scratch route
# The nets are routed in a session of their own, read from DEF, in which every other net is
# held as special wiring. The top layer bounds the new wiring. Held pieces are records, by
# net, of Via4 and Metal5 wiring that the scratch session keeps as it is. Returns whether
# that route ended clean.
set scratch_route_script [file join [file dirname [info script]] route_scratch.tcl]
set compare_wires_script [file join [file dirname [info script]] compare_wires.py]

proc scratch_route {names scratch {top_layer Metal5} {held {}}} {
  file delete -force $scratch
  file mkdir $scratch
  write_def $scratch/2_place.def
  set output [open $scratch/nets.txt w]
  puts $output [join $names \n]
  close $output
  set output [open $scratch/top_layer.txt w]
  puts $output $top_layer
  close $output
  set output [open $scratch/held.txt w]
  dict for {name records} $held {
    puts $output [list net $name]
    foreach record $records { puts $output $record }
  }
  close $output
  set ::env(ECO_SCRATCH) $scratch
  return [expr {![catch {exec [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] -exit \
    $::scratch_route_script >@ stdout 2>@ stderr}]}]
}

# whether every net but the listed ones keeps the wiring of the earlier database, and every
# obstruction but the listed removed ones stays
proc held_wires_unchanged {before after names scratch {removed {}}} {
  set output [open $scratch/changed.txt w]
  puts $output [join $names \n]
  close $output
  set output [open $scratch/removed.txt w]
  foreach obstruction $removed { puts $output $obstruction }
  close $output
  return [expr {![catch {exec [info nameofexecutable] -python -no_init -no_splash -exit \
    $::compare_wires_script $before $after $scratch/changed.txt $scratch/removed.txt >@ stdout 2>@ stderr}]}]
}
