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

check_constraints
write_db $::env(STAGE_DB)
