source [file join [file dirname [info script]] load.tcl]
load_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC)
set block [ord::get_db_block]

# scan flops
# Every flop becomes its scan twin before the grid is built, since scan_replace fails on a
# database that has one.
scan_replace
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} { lappend plain "[$inst getName] ($master)" }
}
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}

# scan pins until stitching
# scan_replace leaves the scan pins open. Until the chains are stitched after placement,
# every scan enable is joined to scan_en and every scan input to its own flop's output, so
# that placement and repair see the enable tree and a short shift path at every flop.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_loop"]
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [$output getNet]
  incr count
}
puts "scan flops: $count"

check_constraints
write_db $::env(STAGE_DB)
