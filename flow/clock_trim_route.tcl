source [file join [file dirname [info script]] eco/wires.tcl]
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]

# swaps chosen on the extracted block
set swapped {}
set original_of {}
set names {}
set input [open $::env(REPORT_DIR)/clock_trim.txt]
while {[gets $input line] >= 0} {
  lassign $line kind name cell original
  if {$kind eq "swapped"} {
    dict set swapped $name $cell
    dict set original_of $name $original
  }
  if {$kind eq "rerouted"} { lappend names $name }
}
close $input
dict for {name cell} $swapped {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $cell]
}
puts "cells swapped: [dict size $swapped], nets to reroute: [llength $names]"

# scratch route of the trimmed nets, every other net held, as in the ECO route
# A smaller cell can put a pin under a held Metal2 wire, which no route of the trimmed nets
# can reach. The swaps on the nets that the router leaves in violation are undone, and the
# nets are routed again, up to three times.
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
}
set scratch [file rootname $::env(STAGE_DB)]_scratch
set attempt 0
while {[llength $names] > 0} {
  incr attempt
  if {[scratch_route $names $scratch]} break
  if {$attempt == 3 || ![file exists $scratch/route_drc.rpt]} { error "the scratch route of the trimmed nets failed" }
  set input [open $scratch/route_drc.rpt]
  set failing {}
  foreach {match net} [regexp -all -inline {net:(\S+)} [read $input]] { dict set failing $net 1 }
  close $input
  set undone 0
  dict for {name cell} $swapped {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $failing [$net getName]]} continue
      $inst swapMaster [[ord::get_db] findMaster [dict get $original_of $name]]
      dict unset swapped $name
      incr undone
      break
    }
  }
  puts "scratch route $attempt left violations; swaps undone: $undone"
  if {$undone == 0} { error "the violations of the scratch route are not at a swapped cell" }
}
if {[llength $names] > 0} {
  set spliced [read_wires $block $scratch/wires.txt]
  if {[lsort $spliced] ne [lsort $names]} { error "the scratch route returned other nets than the trimmed ones" }
  set antennas 0
  foreach name $names { incr antennas [check_antennas -net $name] }
  puts "antenna violations on the trimmed nets: $antennas"
  if {$antennas > 0} { error "$antennas trimmed nets break the antenna rule" }
}
set report [open $::env(REPORT_DIR)/clock_trim_route.txt w]
dict for {name cell} $swapped { puts $report [list swapped $name $cell] }
foreach name $names { puts $report [list rerouted $name] }
close $report
puts "cells swapped after the route: [dict size $swapped]"

write_db $::env(STAGE_DB)

# every other net as routed
if {[llength $names] > 0} {
  if {![held_wires_unchanged $::env(PREVIOUS_DB) $::env(STAGE_DB) $names $scratch]} {
    file delete $::env(STAGE_DB)
    error "wires outside the trimmed nets differ from $::env(PREVIOUS_DB)"
  }
}
