# optimize_mirroring on a database just read, for mirror_cells in flow/load.tcl
# It writes each cell's name, orientation and location, and changes no database.
read_db $::env(MIRROR_IN)
optimize_mirroring
set out [open $::env(MIRROR_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts $out [list [$inst getName] [$inst getOrient] $x $y]
}
close $out
