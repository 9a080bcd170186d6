# libraries, one corner each for setup and hold unless others are named
proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set files [dict get {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
    foreach file $::env($files) { read_liberty -corner $corner $file }
  }
}

# constraints
# OpenSTA only warns about a name that matches nothing and drops that constraint, so every
# warning while the SDC is read stops the flow.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error "$sdc: $message" }
  set count [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\]} $text]
  if {$count > 0} { error "$sdc: $count constraints name objects that do not exist or were rejected" }
}

# unconstrained endpoints, unclocked registers, loops
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    error "check_setup is not clean"
  }
  puts "check_setup clean"
}

proc load_stage {database sdc} {
  read_libraries
  read_db $database
  read_constraints $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# a stage after the clock tree
# The port budgets count from the mean clock arrival, so the SDC is read once the tree has
# wires. The first estimate runs before any clock exists, because clock nets get no wires
# while their clock is ideal. The second gives them the clock wire values.
proc load_clocked_stage {database sdc {corners {slow fast}}} {
  read_libraries $corners
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# layers and global-route capacity
# Clock nets that reach no flop (the trunk, the branches and the upper tree) stay on
# Metal4 and Metal5. The router keeps the signal range for the leaf nets.
proc set_route_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# optimize_mirroring in a session of its own
# In a session that has run the resizer on several threads, optimize_mirroring takes one of
# two results for the same database from run to run. Run r32's detailed placement stage,
# repeated on its own input, gave HPWL 2,239,729.0 um five times in eight and 2,239,741.4 um
# three times, and its repair stage gave another database in each of two runs, the logs equal
# up to the mirroring's HPWL. That is why run r32's layout differed from run r31's at the same
# commit. On a database just read, the mirroring gave the first result six times in six, and
# the repair stage with it the same database twice. So the database is written, mirrored in a
# new session, and the orientations and locations that changed are set here.
set mirror_script [file join [file dirname [info script]] mirror.tcl]
proc mirror_cells {} {
  set base [file rootname $::env(STAGE_DB)]_mirror
  write_db $base.odb
  set ::env(MIRROR_IN) $base.odb
  set ::env(MIRROR_OUT) $base.txt
  exec [info nameofexecutable] -no_init -no_splash -exit $::mirror_script >@ stdout 2>@ stderr
  set block [ord::get_db_block]
  set changed 0
  set file [open $base.txt]
  while {[gets $file line] >= 0} {
    lassign $line name orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "mirroring names $name, which the database does not hold" }
    lassign [$inst getLocation] old_x old_y
    if {[$inst getOrient] eq $orient && $old_x == $x && $old_y == $y} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    incr changed
  }
  close $file
  if {$changed == 0} { error "mirroring changed no cell" }
  puts "cells mirrored in a session of their own: $changed"
  file delete $base.odb $base.txt
}
