source [file join [file dirname [info script]] changes.tcl]
source [file join [file dirname [info script]] clusters.tcl]
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]
set changes [read_changes $::env(ECO_CHANGES)]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_DB)
set start_block [[$start_db getChip] getBlock]

# every cell as in the start, fill included
# The ECO changes metal only, so fill is neither taken out nor placed again.
set cells [compare_cells $start_block $block]
dict for {kind count} $cells {
  if {$count > 0} { error "[string map {_ " "} $kind] cells: $count against the start" }
}
set fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fill }
}
puts "fill cells as in the start: $fill"

# spares taken and gates tied off, as the change list says
foreach {name master} [dict get $changes used] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "spare $name is not a $master in the database" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { error "spare $name has an open output" }
  }
}
foreach {name master} [dict get $changes tied] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "tied gate $name is not a $master in the database" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { error "tied gate $name still drives [$net getName]" }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      error "tied gate $name has input [[$iterm getMTerm] getName] off a spare tie net"
    }
  }
}

# views
write_db $::env(STAGE_DB)
write_def [file rootname $::env(STAGE_DB)].def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} [file rootname $::env(STAGE_DB)].v

# summary
set input [open $::env(REPORT_DIR)/eco_route.txt]
set rerouted [regexp -all -inline -line {^rerouted \S+.*$} [read $input]]
close $input
if {[llength $rerouted] == 0} { error "eco_route.txt lists no rerouted net" }
set used [expr {[llength [dict get $changes used]] / 2}]
set tied [expr {[llength [dict get $changes tied]] / 2}]
set report [open $::env(REPORT_DIR)/eco_summary.txt w]
foreach kind {added removed moved resized} { puts $report "cells $kind [dict get $cells $kind]" }
puts $report "spares used $used"
puts $report "gates tied off $tied"
puts $report "nets rerouted [llength $rerouted]"
foreach {name master} [dict get $changes used] { puts $report "used $name $master" }
foreach {name master} [dict get $changes tied] { puts $report "tied $name $master" }
puts $report [join $rerouted \n]
close $report
puts "eco: [dict get $cells added] cells added, [dict get $cells removed] removed, [dict get $cells moved] moved,\
  [dict get $cells resized] resized, $used spares used, $tied gates tied off, [llength $rerouted] nets rerouted"
