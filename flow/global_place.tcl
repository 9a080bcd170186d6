source [file join [file dirname [info script]] load.tcl]
load_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# density
# The target may not fall below the cells' share of the free rows, and keeps some room
# for the buffers that repair will add.
set block [ord::get_db_block]
set free 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + double([$box dx]) * [$box dy]}]
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
}
set filled [expr {$cells / $free}]
set density [expr {max($::env(PLACE_DENSITY), $filled + 0.1)}]
puts [format "cells fill %.1f%% of the rows, placing at a density of %.2f" [expr {100 * $filled}] $density]

global_placement -density $density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# memory read registers
# Each flop that a macro output drives alone goes beside that pin, just outside the halo.
# Left to the placer, some sat 290 um away, and a macro output, which cannot be sized and
# has no slack for a buffer on its read path, then drove 70 fF against its 64 fF limit.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] != 1} continue
    set flop [[lindex $loads 0] getInst]
    set master [$flop getMaster]
    if {![$master isSequential]} continue
    lassign [$iterm getAvgXY] found x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set flop_y [expr {[$box yMin] - $halo - [$master getHeight]}]
    } else {
      set flop_y [expr {[$box yMax] + $halo}]
    }
    $flop setLocation [expr {$x - [$master getWidth] / 2}] $flop_y
    incr moved
  }
}
if {$moved == 0} { error "no memory read register found" }
puts "memory read registers placed at their pins: $moved"

check_constraints
write_db $::env(STAGE_DB)
