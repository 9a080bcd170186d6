# usage: openroad -exit flow/column/picture.tcl with DATABASE, PICTURE and PICTURE_SEAM in the environment
read_db $::env(DATABASE)
set block [ord::get_db_block]
save_image -width 450 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)

# the seam between u_ch0 and u_ch1 at the pass-through pins, which touch there
set north [[$block findInst u_ch0] getBBox]
set low ""
set high ""
foreach iterm [[$block findInst u_ch0] getITerms] {
  if {![string match fm_out_* [[$iterm getMTerm] getName]] && ![string match ring_out_* [[$iterm getMTerm] getName]]} continue
  set box [$iterm getBBox]
  if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
  if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
}
set margin [ord::microns_to_dbu 4]
set seam [$north yMin]
set area [list [ord::dbu_to_microns [expr {$low - $margin}]] [ord::dbu_to_microns [expr {$seam - $margin}]] \
  [ord::dbu_to_microns [expr {$high + $margin}]] [ord::dbu_to_microns [expr {$seam + $margin}]]]
# Metal2 alone, where the pins lie, between the blocks' Metal2 obstructions
set options {}
foreach layer {Metal1 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} { lappend options -display_option [list Layers/$layer false] }
save_image -area $area -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$options $::env(PICTURE_SEAM)
