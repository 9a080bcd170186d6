source [file join [file dirname [info script]] changes.tcl]
source [file join [file dirname [info script]] wires.tcl]
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]
set changes [read_changes $::env(ECO_CHANGES)]

# changed nets
# A listed net with fewer than two pins left is only stripped of its wire. The routed nets of
# removed cells, the removed clock buffer's output among them, are listed as gone and left
# the database with their cells.
set names {}
foreach name [dict get $changes nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "changed net $name is no longer in the database"
    continue
  }
  if {[$net isSpecial]} { error "changed net $name is special wiring" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    puts "changed net $name has fewer than two pins and stays unrouted"
    continue
  }
  lappend names $name
}
set listed {}
foreach name $names { dict set listed $name 1 }
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $listed [$net getName]]} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} { error "[$net getName] has no wire and is not a changed net" }
}
puts "nets to route: [llength $names]"

# scratch route
# The changed nets are routed in a session of their own, read from DEF, in which every
# other net is special wiring. A detailed route on this database would also move their
# neighbours' wires and the clock trunks. The .odb crashed in such a session, the DEF did not.
set scratch [file rootname $::env(STAGE_DB)]_scratch
file delete -force $scratch
file mkdir $scratch
write_def $scratch/2_place.def
set output [open $scratch/nets.txt w]
puts $output [join $names \n]
close $output
set ::env(ECO_SCRATCH) $scratch
exec [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] -exit \
  [file join [file dirname [info script]] route_scratch.tcl] >@ stdout 2>@ stderr

# splice
set spliced [read_wires $block $scratch/wires.txt]
if {[lsort $spliced] ne [lsort $names]} { error "the scratch route returned other nets than the changed ones" }
puts "nets rerouted: [llength $spliced]"

# antennas of the changed nets
set antennas 0
foreach name $names {
  incr antennas [check_antennas -net $name]
}
puts "antenna violations on the changed nets: $antennas"
if {$antennas > 0} { error "$antennas changed nets break the antenna rule" }

write_db $::env(STAGE_DB)

# every other net as before
set output [open $scratch/changed.txt w]
puts $output [join [dict get $changes nets] \n]
close $output
if {[catch {exec [info nameofexecutable] -python -no_init -no_splash -exit \
    [file join [file dirname [info script]] compare_wires.py] $::env(PREVIOUS_DB) $::env(STAGE_DB) $scratch/changed.txt >@ stdout 2>@ stderr}]} {
  file delete $::env(STAGE_DB)
  error "wires outside the changed nets differ from $::env(PREVIOUS_DB)"
}

set report [open $::env(REPORT_DIR)/eco_route.txt w]
foreach name $names { puts $report "rerouted $name" }
close $report
