# one path iterator and one decoder for every wire
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_piece [odb::dbWirePathShape]
set wire_decoder [odb::dbWireDecoder]

# Each shape is {segment layer x1 y1 x2 y2}, {patch layer x1 y1 x2 y2} or
# {via via x y x1 y1 x2 y2}, with the via's origin ahead of its box. The path iterator
# leaves out a wire's RECT patches (the router's minimum-area fixes), so they are decoded
# from the wire, each from the point that it follows.
proc wire_shapes {wire} {
  set shapes {}
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    while {[$::wire_paths getNextShape $::wire_piece]} {
      set shape [$::wire_piece cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via {*}[$shape getViaXY] {*}$box]
      } else {
        lappend shapes [list segment [$shape getTechLayer] {*}$box]
      }
    }
  }

  # patches
  set decoder $::wire_decoder
  set points {}
  set point {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      dict set points [$decoder getJunctionId] $point
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
      dict set points [$decoder getJunctionId] $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      dict set points [$decoder getJunctionId] $point
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
              || $op == $odb::dbWireDecoder_VWIRE} {
      set point [dict get $points [$decoder getJunctionValue]]
    } elseif {$op == $odb::dbWireDecoder_PATH} {
      set point {}
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$point eq ""} { error "a patch of [[$wire getNet] getName] follows no point" }
      lassign $point x y
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] x1 y1 x2 y2
      lappend shapes [list patch [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

# The detailed router reads a special rectangle as a path along its longer side and extends
# both ends by half its width, so each held wire rectangle is shortened by that much here. Without
# that, the router saw wire ends 0.1 um longer than they are and left spacing markers beside
# them that no change of route could clear.
proc held_box {swire layer x1 y1 x2 y2} {
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  if {$x2 - $x1 > $width} {
    incr x1 [expr {$width / 2}]
    incr x2 [expr {-$width / 2}]
  } elseif {$y2 - $y1 > $width} {
    incr y1 [expr {$width / 2}]
    incr y2 [expr {-$width / 2}]
  }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
}

# The net's wire becomes special wiring, shape for shape, so that the routers see it as a
# fixed obstacle and never rip it up. Patches are held at their full size: shortened like a
# wire, a 0.23 um patch left a Metal2 space of 0.165 um that the router did not flag and
# sign-off did (run r22). Returns the number of patches held.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set patches 0
  foreach shape [wire_shapes $wire] {
    set box [lassign $shape kind object]
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object {*}[lrange $box 0 1] NONE
    } elseif {$kind eq "patch"} {
      odb::dbSBox_create $swire $object {*}$box NONE
      incr patches
    } else {
      held_box $swire $object {*}$box
    }
  }
  odb::dbWire_destroy $wire
  return $patches
}
