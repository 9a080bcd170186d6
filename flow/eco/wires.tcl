# routed wires of a few nets, as text that another database of the same design can take
# Cells, pins and vias go by name. A junction is kept as its index in the written wire, and
# reading maps it to the index in the new one. A patch's corners are read from the wire data,
# since the decoder returns them only through reference arguments.
proc write_wires {block names path} {
  set output [open $path w]
  set decoder [odb::dbWireDecoder]
  set kinds [dict create \
    $odb::dbWireDecoder_PATH path $odb::dbWireDecoder_JUNCTION junction $odb::dbWireDecoder_SHORT short \
    $odb::dbWireDecoder_VWIRE vwire $odb::dbWireDecoder_POINT point $odb::dbWireDecoder_POINT_EXT point_ext \
    $odb::dbWireDecoder_VIA via $odb::dbWireDecoder_TECH_VIA tech_via $odb::dbWireDecoder_RECT rect \
    $odb::dbWireDecoder_ITERM iterm $odb::dbWireDecoder_BTERM bterm $odb::dbWireDecoder_RULE rule]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { error "$name has no wire to write" }
    puts $output [list net $name]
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
      puts $output [concat [list $kind] $fields]
    }
  }
  close $output
}

# A net with a non-default rule gets that rule's layer widths on every path, as the router
# gave them.
proc read_wires {block path} {
  set tech [[$block getDataBase] getTech]
  set encoder [odb::dbWireEncoder]
  set names {}
  set net NULL
  set input [open $path]
  while {[gets $input line] >= 0} {
    set fields [lassign $line kind]
    if {$kind eq "net"} {
      if {$net ne "NULL"} { $encoder end }
      set net [$block findNet [lindex $fields 0]]
      if {$net eq "NULL"} { error "[lindex $fields 0] is not in the database" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $encoder begin [odb::dbWire_create $net]
      set rule [$net getNonDefaultRule]
      set junctions {}
      lappend names [$net getName]
      continue
    }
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
  if {$net ne "NULL"} { $encoder end }
  close $input
  return $names
}

# scratch route
# The nets are routed in a session of their own, read from DEF, in which every other net is
# held as special wiring. Returns whether that route ended clean.
set scratch_route_script [file join [file dirname [info script]] route_scratch.tcl]
set compare_wires_script [file join [file dirname [info script]] compare_wires.py]

proc scratch_route {names scratch} {
  file delete -force $scratch
  file mkdir $scratch
  write_def $scratch/2_place.def
  set output [open $scratch/nets.txt w]
  puts $output [join $names \n]
  close $output
  set ::env(ECO_SCRATCH) $scratch
  return [expr {![catch {exec [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] -exit \
    $::scratch_route_script >@ stdout 2>@ stderr}]}]
}

# whether every net but the listed ones keeps the wiring of the earlier database
proc held_wires_unchanged {before after names scratch} {
  set output [open $scratch/changed.txt w]
  puts $output [join $names \n]
  close $output
  return [expr {![catch {exec [info nameofexecutable] -python -no_init -no_splash -exit \
    $::compare_wires_script $before $after $scratch/changed.txt >@ stdout 2>@ stderr}]}]
}
