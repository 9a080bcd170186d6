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

# A changed net that the jumper rounds leave over the antenna rule gets a diode at each
# violating pin, on a run of fill sites in the pin's row, and the nets are routed again. The
# fill there is put back around it by the final stage. Each diode is an added cell.
proc add_diode {pin net index} {
  global block
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} { error "antenna pin $pin is not in the database" }
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  lassign [$inst getLocation] cell_x cell_y
  set fills {}
  foreach other [$block getInsts] {
    if {![string match sg13g2_fill_* [[$other getMaster] getName]]} continue
    lassign [$other getLocation] x y
    if {$y == $cell_y && abs($x - $cell_x) < 40000} { lappend fills [list $x [[$other getMaster] getWidth] $other] }
  }
  set fills [lsort -integer -index 0 $fills]
  set best ""
  for {set first 0} {$first < [llength $fills]} {incr first} {
    set run {}
    set end [lindex $fills $first 0]
    for {set next $first} {$next < [llength $fills]} {incr next} {
      lassign [lindex $fills $next] x width fill
      if {$x != $end} break
      lappend run $fill
      set end [expr {$x + $width}]
      if {$end - [lindex $fills $first 0] >= [$master getWidth]} break
    }
    set start [lindex $fills $first 0]
    if {$end - $start < [$master getWidth]} continue
    set distance [expr {abs($start - $cell_x)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $start $run] }
  }
  if {$best eq ""} { error "no fill run for a diode beside [$inst getName]" }
  lassign $best distance start run
  set orient [[lindex $run 0] getOrient]
  foreach fill $run { odb::dbInst_destroy $fill }
  set diode [odb::dbInst_create $block $master eco_diode_$index]
  $diode setOrient $orient
  $diode setLocation $start $cell_y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$block findNet $net]
  puts "eco_diode_$index on $net at $pin"
  return "eco_diode_$index sg13g2_antennanp"
}

set diodes {}
for {set attempt 1} {1} {incr attempt} {
  if {[scratch_route $names $scratch]} break
  if {$attempt == 3 || ![file exists $scratch/antennas.txt] || [file size $scratch/route_drc.rpt] > 0} {
    error "the scratch route of the changed nets failed"
  }
  set input [open $scratch/antennas.txt]
  set violating {}
  foreach line [split [read $input] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} { dict set violating $pin $net }
  }
  close $input
  if {[dict size $violating] == 0} { error "the scratch route failed without an antenna violation" }
  dict for {pin net} $violating { lappend diodes [add_diode $pin $net [llength $diodes]] }
}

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
if {![held_wires_unchanged $::env(PREVIOUS_DB) $::env(STAGE_DB) [dict get $changes nets] $scratch]} {
  file delete $::env(STAGE_DB)
  error "wires outside the changed nets differ from $::env(PREVIOUS_DB)"
}

set report [open $::env(REPORT_DIR)/eco_route.txt w]
foreach diode $diodes { puts $report "added $diode" }
foreach name $names { puts $report "rerouted $name" }
close $report
