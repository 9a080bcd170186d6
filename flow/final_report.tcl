source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]

# utilization: cells without fill, and macros, over the core
set cell_area 0
set macro_area 0
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    incr fill
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# router markers
set markers 0
if {[file exists $::env(REPORT_DIR)/route_drc.rpt]} {
  set input [open $::env(REPORT_DIR)/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
} else {
  error "no router report $::env(REPORT_DIR)/route_drc.rpt"
}

set summary [open $::env(REPORT_DIR)/final_summary.txt w]
puts $summary "final layout [file tail $::env(PREVIOUS_DB)] (flow/final_report.tcl)"
puts $summary [format "cells              %d (%.0f um2), fill %d, macros %.0f um2" $cells $cell_area $fill $macro_area]
puts $summary [format "utilization        %.1f%% of a %.0f um2 core" [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]
puts $summary [format "router markers     %d" $markers]
close $summary

# picture
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(REPORT_DIR)/route.png
