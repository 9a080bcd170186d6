source [file join [file dirname [info script]] changes.tcl]
source [file join [file dirname [info script]] clusters.tcl]
source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] .. held_shapes.tcl]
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

# A tied gate keeps its output net only where that net holds Via4 or Metal5 wiring of the
# start, and then the net has no other pin.
foreach {name master} [dict get $changes tied] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "tied gate $name is not a $master in the database" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[$net getName] ni [dict get $changes held5]} { error "tied gate $name still drives [$net getName]" }
      if {[$net getITermCount] + [$net getBTermCount] > 1} { error "tied gate $name drives [$net getName], which has other pins" }
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      error "tied gate $name has input [[$iterm getMTerm] getName] off a spare tie net"
    }
  }
}

# route report
# A spare diode that the route connects is a spare taken, so no cell is added for it.
set input [open $::env(REPORT_DIR)/eco_route.txt]
set route_lines [split [read $input] \n]
close $input
set rerouted {}
set diodes {}
set held5 {}
set taken_up {}
foreach line $route_lines {
  switch -regexp -matchvar fields -- $line {
    {^rerouted\s+(\S+)\s*$} { lappend rerouted [lindex $fields 1] }
    {^connected\s+(\S+)\s+(\S+)\s*$} { lappend diodes [lrange $fields 1 2] }
    {^taken up\s+(\S+)\s*$} { lappend taken_up [lindex $fields 1] }
    {^held5\s+(\S+)\s+Via4\s+(\d+)\s+(\d+)\s+Metal5\s+(\d+)\s+(\d+)\s*$} { lappend held5 [lrange $fields 1 5] }
    {^unblocked\s} - {^\s*$} {}
    default { error "eco_route.txt: cannot read line '$line'" }
  }
}
if {[llength $rerouted] == 0} { error "eco_route.txt lists no rerouted net" }
foreach diode $diodes {
  lassign $diode name net
  set inst [$block findInst $name]
  if {![string match spare_*_diode $name] || $inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    error "connected diode $name is not a spare sg13g2_antennanp"
  }
  set pin_net [[$inst findITerm A] getNet]
  if {$pin_net eq "NULL" || [$pin_net getName] ne $net} { error "spare diode $name is not on $net" }
}
set expected_held5 [dict get $changes held5]
foreach entry $held5 {
  if {[lindex $entry 0] in $taken_up} { lappend expected_held5 [lindex $entry 0] }
}
if {[lsort [lmap entry $held5 {lindex $entry 0}]] ne [lsort $expected_held5]} {
  error "eco_route.txt counts other held5 nets than the change list names"
}
foreach entry $held5 {
  set name [lindex $entry 0]
  set start_net [$start_block findNet $name]
  set net [$block findNet $name]
  if {$start_net eq "NULL" || $net eq "NULL" || [$start_net getWire] eq "NULL" || [$net getWire] eq "NULL"
      || [wire_upper_shapes [$net getWire]] ne [wire_upper_shapes [$start_net getWire]]} {
    error "held5 net $name has other Via4 or Metal5 shapes than in the start"
  }
}

# views
write_db $::env(STAGE_DB)
write_def [file rootname $::env(STAGE_DB)].def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} [file rootname $::env(STAGE_DB)].v

# summary
set used [expr {[llength [dict get $changes used]] / 2 + [llength $diodes]}]
set tied [expr {[llength [dict get $changes tied]] / 2}]
set report [open $::env(REPORT_DIR)/eco_summary.txt w]
foreach kind {added removed moved resized} { puts $report "cells $kind [dict get $cells $kind]" }
puts $report "spares used $used"
puts $report "spare diodes connected [llength $diodes]"
puts $report "gates tied off $tied"
puts $report "nets rerouted [llength $rerouted]"
puts $report "held5 nets [llength $held5]"
foreach {name master} [dict get $changes used] { puts $report "used $name $master" }
foreach diode $diodes { puts $report "used [lindex $diode 0] sg13g2_antennanp on [lindex $diode 1]" }
foreach {name master} [dict get $changes tied] { puts $report "tied $name $master" }
foreach entry $held5 {
  lassign $entry name via_before via_after metal_before metal_after
  puts $report "held5 $name Via4 $via_before before $via_after after, Metal5 $metal_before before $metal_after after"
}
foreach name $rerouted { puts $report "rerouted $name" }
close $report
puts "eco: [dict get $cells added] cells added, [dict get $cells removed] removed, [dict get $cells moved] moved,\
  [dict get $cells resized] resized, $used spares used ([llength $diodes] of them diodes), $tied gates tied off,\
  [llength $rerouted] nets rerouted, [llength $held5] held5 nets with their Via4 and Metal5 as in the start"
