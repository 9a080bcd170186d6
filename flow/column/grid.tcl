source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. supplies.tcl]
load_stage $::env(PREVIOUS_DB) $::env(COLUMN_FLOW_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# the stack and the bands
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set stack_ly ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$stack_ly eq ""} {
    lassign [list [$box yMin] [$box yMax]] stack_ly stack_uy
  }
  set stack_ly [expr {min($stack_ly, [$box yMin])}]
  set stack_uy [expr {max($stack_uy, [$box yMax])}]
}
set south_top $core_ly
set north_bottom ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $stack_ly} { set south_top [expr {max($south_top, [microns [$box yMax]])}] }
  if {[$box yMin] >= $stack_uy} {
    set y [microns [$box yMin]]
    if {$north_bottom eq "" || $y < $north_bottom} { set north_bottom $y }
  }
}
set north_top [microns [$core yMax]]

# straps
# One TopMetal1 pair at the outer side of each of the west and east bands. The pitch is the
# distance between the two pairs, so no strap falls over an instance. A pair next to an
# instance lost its inner strap's vias, which pdngen reports as an unfed channel.
set width $::env(COLUMN_STRAP_WIDTH)
set spacing $::env(COLUMN_STRAP_SPACING)
set pair [expr {2 * $width + $spacing}]
set west_strap $core_lx
set east_strap [expr {[microns [$core xMax]] - $pair}]
set strap_pitch [expr {$east_strap - $west_strap}]
puts [format "TopMetal1 straps at x %.2f and %.2f" $west_strap $east_strap]

# stripes
# pdngen takes a stripe's offset to its centre line.
# Horizontal TopMetal2 pairs from the middle of the south band to the middle of the north
# band, at the pitch nearest COLUMN_STRIPE_PITCH that puts a pair in each. Over the instances
# they cross the blocks' TopMetal1 stripes.
set stripe_width $::env(COLUMN_STRIPE_WIDTH)
set stripe_pair [expr {2 * $stripe_width + $::env(COLUMN_STRIPE_SPACING)}]
set south_middle [expr {($core_ly + $south_top) / 2}]
set north_middle [expr {($north_bottom + $north_top) / 2}]
set count [expr {round(($north_middle - $south_middle) / $::env(COLUMN_STRIPE_PITCH))}]
set stripe_pitch [expr {round(($north_middle - $south_middle) / $count * 100) / 100.0}]
set stripe_offset [expr {$south_middle - $stripe_pair / 2 + $stripe_width / 2 - $core_ly}]
set last [expr {$core_ly + $stripe_offset - $stripe_width / 2 + $count * $stripe_pitch}]
if {$last < $north_bottom || $last + $stripe_pair > $north_top} { error "the last TopMetal2 pair misses the north band" }
puts [format "TopMetal2 stripes: %d pitches of %.2f um from y %.2f" $count $stripe_pitch [expr {$core_ly + $stripe_offset - $stripe_width / 2}]]

# column grid
# Metal1 rails under the margin's rows, fed from the straps where they cross them. The north
# and south rows reach both bands, so their rails are fed at both ends and their stripes
# meet the straps there.
define_pdn_grid -name column -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid column -layer Metal1 -width $::env(COLUMN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid column -layer TopMetal1 -width $width -spacing $spacing -pitch $strap_pitch \
  -offset [expr {$west_strap + $width / 2 - $core_lx}]
add_pdn_stripe -grid column -layer TopMetal2 -width $stripe_width -spacing $::env(COLUMN_STRIPE_SPACING) \
  -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid column -layers {Metal1 TopMetal1}
add_pdn_connect -grid column -layers {TopMetal1 TopMetal2}

# blocks
# The blocks' supply pins are their TopMetal1 stripes, joined from TopMetal2 where they cross.
define_pdn_grid -name blocks -macro -cells $::env(COLUMN_BLOCK) -voltage_domains Core -grid_over_boundary
add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}

pdngen

check_supplies $block

# each block joined to both supplies
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax] || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} continue
        incr vias
      }
    }
    puts "[$inst getName] $net: $vias TopMetal2 vias"
    if {$vias == 0} { error "[$inst getName] has no $net via from TopMetal2" }
  }
}

check_constraints
write_db $::env(STAGE_DB)
