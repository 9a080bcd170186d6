read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set directory $::env(VIEWS_DIR)

set bloated $directory/cranesbill_mis.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set input [open $bloated]
set text [read $input]
close $input
file delete $bloated

# pin shapes by layer, each grown by the layer's spacing
set holes {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend holes [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
    }
  }
}

# rectangles covering the outline less the holes, as vertical slabs merged where they agree
proc subtract {outline holes} {
  lassign $outline left bottom right top
  set clipped {}
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x0 < $x1 && $y0 < $y1} { lappend clipped [list $x0 $y0 $x1 $y1] }
  }
  set edges [list $left $right]
  foreach hole $clipped { lappend edges [lindex $hole 0] [lindex $hole 2] }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set covered {}
    foreach hole $clipped {
      if {[lindex $hole 0] <= $x0 && [lindex $hole 2] >= $x1} { lappend covered [list [lindex $hole 1] [lindex $hole 3]] }
    }
    set free {}
    set y $bottom
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $y} { lappend free [list $y $y0] }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} { lappend free [list $y $top] }
    if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
      lset slabs end 1 $x1
    } else {
      lappend slabs [list $x0 $x1 $free]
    }
  }
  set rectangles {}
  foreach slab $slabs {
    lassign $slab x0 x1 free
    foreach span $free { lappend rectangles [list $x0 [lindex $span 0] $x1 [lindex $span 1]] }
  }
  return $rectangles
}

proc microns {value} {
  string trimright [string trimright [format %.3f [ord::dbu_to_microns $value]] 0] .
}

# obstructions: each layer that the block uses, less its own pins
# The abstract covers every used layer over the whole outline, pins included, and such an
# overlap leaves some routers no access to a pin. The pins are cut out with the layer's spacing.
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\n" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} { error "the abstract has no obstructions" }
set layers [regexp -all -inline {LAYER \S+ ;} [string range $text $obs_start $obs_end]]
set layers [lmap statement $layers { lindex $statement 1 }]
if {"TopMetal2" in $layers} { error "the block uses TopMetal2, which is left to the chip" }
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions "\n  OBS"
foreach layer $layers {
  append obstructions "\n    LAYER $layer ;"
  set rectangles [subtract $outline [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]]
  foreach rectangle $rectangles {
    append obstructions "\n     RECT  [join [lmap value $rectangle { microns $value }] { }] ;"
  }
  puts "$layer: [llength $rectangles] obstruction rectangles"
}
set text [string replace $text $obs_start $obs_end $obstructions]

set output [open $directory/cranesbill_mis.abstract.lef w]
puts -nonewline $output $text
close $output
