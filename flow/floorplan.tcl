source [file join [file dirname [info script]] load.tcl]
load_stage $::env(SYNTH_DB) $::env(FLOW_SDC)
set block [ord::get_db_block]

# scan output buffers
# Synthesis drives the nine scan outputs, tied low in the RTL, through buffers. They go here,
# and the scan stage connects the chain ends. With no argument remove_buffers takes every
# buffer, which is safe only before the clock tree.
remove_buffers

# die and core
# The core is a whole number of sites and rows, inset by CORE_MARGIN so that the edge pins
# have room to reach the first row and the TopMetal1 stripes end inside the die.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin $::env(CORE_MARGIN)
set core_lx [expr {ceil($margin / $site_width) * $site_width}]
set core_ly [expr {ceil($margin / $row_height) * $row_height}]
set sites [expr {int(($::env(DIE_WIDTH) - 2 * $core_lx) / $site_width)}]
set rows [expr {int(($::env(DIE_HEIGHT) - 2 * $core_ly) / $row_height)}]
set core_ux [expr {$core_lx + $sites * $site_width}]
set core_uy [expr {$core_ly + $rows * $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $::env(DIE_WIDTH) $::env(DIE_HEIGHT)] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "core %.2f %.2f %.2f %.2f, %d rows of %d sites" $core_lx $core_ly $core_ux $core_uy $rows $sites]

# tracks
# Metal1 to Metal5 on the cells' own grid (0.48 um across, 0.42 um up), which the kit's
# default tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros
proc find_macro {master path} {
  set cell [get_cells -quiet $path]
  if {[llength $cell] != 1} { error "macro $path not found" }
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] getName] ne $master} { error "$path is [[$inst getMaster] getName], not $master" }
  return $inst
}
set period_buffer RM_IHPSG13_2P_256x32_c2_bm_bist
set stage1 [find_macro $period_buffer u_stage1/u_buffer/u_macro]
set stage2 [find_macro $period_buffer u_stage2/u_buffer/u_macro]
set stage3 [find_macro $period_buffer u_stage3/u_buffer/u_macro]
set listen [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist u_listen/u_buffer/u_macro]
set bank [find_macro RM_IHPSG13_1P_256x16_c2_bm_bist u_code_bank/u_bank/u_macro]
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr found }
}
if {$found != 5} { error "expected 5 macros, found $found" }

# macro rows
# Both rows start flush with the west core edge and touch the north or south core edge, so
# no row is left beside them narrower than a halo. Neighbours in a row are two halos apart.
# North macros keep R0 and south macros MX, so the pins on their lower edge face the core.
set halo $::env(MACRO_HALO)
proc place_row {insts orient x y_edge halo site_width} {
  foreach inst $insts {
    set master [$inst getMaster]
    set height [ord::dbu_to_microns [$master getHeight]]
    set y [expr {$orient eq "R0" ? $y_edge - $height : $y_edge}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set right [ord::dbu_to_microns [[$inst getBBox] xMax]]
    set x [expr {ceil(($right + 2 * $halo) / $site_width) * $site_width}]
  }
}
place_row [list $stage1 $stage2] R0 $core_lx $core_uy $halo $site_width
place_row [list $bank $listen $stage3] MX $core_lx $core_ly $halo $site_width

# macro legality
set macros [list $stage1 $stage2 $stage3 $listen $bank]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach coordinate [list [$box xMin] [$box yMin]] {
    if {$coordinate % $grid != 0} { error "[$inst getName] is off the manufacturing grid" }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  puts [format "%-28s %-32s %-2s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# keep-outs
# Each macro box grown by the halo is a hard placement blockage, and rows are cut under it.
foreach inst $macros {
  set box [$inst getBBox]
  set halo_dbu [ord::microns_to_dbu $halo]
  set lx [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]
  set ly [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]
  set ux [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]
  set uy [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
  odb::dbBlockage_create $block $lx $ly $ux $uy
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(MACRO_HALO)

# pass-through window
# The eastern strip starts where the longer macro row ends, halo included. North and south
# pins share it, since neither row blocks a path between them there.
set rows_end 0
foreach inst $macros {
  set rows_end [expr {max($rows_end, [ord::dbu_to_microns [[$inst getBBox] xMax]] + $halo)}]
}
set window_lx $rows_end
set window_ux $core_ux
puts [format "pass-through window x %.2f to %.2f" $window_lx $window_ux]

# pins
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}
proc place_column {names x y_start pitch layer} {
  set y $y_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
set vertical_pitch [expr {10 * 0.42}]
set horizontal_pitch [expr {10 * 0.48}]
set die_uy $::env(DIE_HEIGHT)
set die_ux $::env(DIE_WIDTH)
set middle [expr {round($die_uy / 2 / 0.42) * 0.42}]

# west: samples, centred on the middle band
set samples [concat [ports smp_valid] [ports smp_i*] [ports smp_q*]]
place_column $samples 0 [expr {$middle - ([llength $samples] - 1) / 2 * $vertical_pitch}] $vertical_pitch $::env(PIN_LAYER_EAST_WEST)

# east: clk at the middle, range bins above it, ring clock above those, test below
place_column [list rst_n clk] $die_ux [expr {$middle - $vertical_pitch}] $vertical_pitch $::env(PIN_LAYER_EAST_WEST)
set bins [concat [ports rb_valid] [ports rb_first] [ports rb_listen] [ports rb_i*] [ports rb_q*]]
set bins_start [expr {$middle + 2 * $vertical_pitch}]
place_column $bins $die_ux $bins_start $vertical_pitch $::env(PIN_LAYER_EAST_WEST)
place_column [list ring_clk ring_rst_n] $die_ux [expr {$bins_start + ([llength $bins] + 1) * $vertical_pitch}] $vertical_pitch $::env(PIN_LAYER_EAST_WEST)
set test [concat [ports scan_en] [ports test_mode] [ports scan_in*] [ports scan_out*]]
place_column $test $die_ux [expr {$middle - (2 + [llength $test]) * $vertical_pitch}] $vertical_pitch $::env(PIN_LAYER_EAST_WEST)

# north and south: markers and ring, each south pin at its north partner's x
set north [concat [ports fm_in_*] [ports ring_in_valid] [ports ring_in_first] [ports ring_in_data*]]
set span [expr {([llength $north] - 1) * $horizontal_pitch}]
set x [expr {round((($window_lx + $window_ux) / 2 - $span / 2) / 0.48) * 0.48}]
if {$x < $window_lx || $x + $span > $window_ux} { error "pass-through pins do not fit the window" }
foreach name $north {
  regsub {_in_} $name {_out_} partner
  place_pin -pin_name $name -layer $::env(PIN_LAYER_NORTH_SOUTH) -location [list $x $die_uy] -pin_size {0.2 1.0} -force_to_die_boundary
  place_pin -pin_name $partner -layer $::env(PIN_LAYER_NORTH_SOUTH) -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $horizontal_pitch}]
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no place" }
}

check_constraints
write_db $::env(STAGE_DB)
