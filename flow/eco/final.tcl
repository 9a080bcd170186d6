source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] changes.tcl]
read_libraries
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]
set changes [read_changes $::env(ECO_CHANGES)]

# fill
# Plain fill only, since decap cells break Metal1 spacing here.
set before [llength [$block getInsts]]
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
puts "fill cells put back: [expr {[llength [$block getInsts]] - $before}]"
global_connect
check_placement -verbose

# views
write_db $::env(STAGE_DB)
write_def [file rootname $::env(STAGE_DB)].def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} [file rootname $::env(STAGE_DB)].v

# summary
# Cells added and removed are checked against the database; moved cells and rerouted nets
# come from the checks of the placement and route stages.
set summary {}
foreach {name master} [dict get $changes added] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst isPlaced]} { error "added cell $name is not placed" }
  lappend summary "added $name $master"
}
foreach {name master} [dict get $changes removed] {
  if {[$block findInst $name] ne "NULL"} { error "removed cell $name is still in the database" }
  lappend summary "removed $name $master"
}
set input [open $::env(REPORT_DIR)/eco_place.txt]
regexp -line {^start cells moved (\d+)$} [read $input] -> moved
close $input
set input [open $::env(REPORT_DIR)/eco_route.txt]
set text [read $input]
close $input
set rerouted [regexp -all -inline -line {^rerouted \S+.*$} $text]
set diodes [regexp -all -inline -line {^added \S+ \S+$} $text]
foreach line $diodes {
  if {[$block findInst [lindex $line 1]] eq "NULL"} { error "diode [lindex $line 1] is not in the database" }
  lappend summary $line
}
set added [expr {[llength [dict get $changes added]] / 2 + [llength $diodes]}]
set removed [expr {[llength [dict get $changes removed]] / 2}]
set report [open $::env(REPORT_DIR)/eco_summary.txt w]
puts $report "cells added $added"
puts $report "cells removed $removed"
puts $report "cells moved $moved"
puts $report "nets rerouted [llength $rerouted]"
puts $report [join [concat $summary $rerouted] \n]
close $report
puts "eco: $added cells added, $removed removed, $moved moved, [llength $rerouted] nets rerouted"
