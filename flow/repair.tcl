source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] macro_inputs.tcl]
load_clocked_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC) {slow typ fast}
set_dont_use $::env(DONT_USE_CELLS)

# memory inputs
# Wires to the macro pins come out up to 1.4 times slower once routed and extracted at max
# RC, and the pin limit is 0.595 ns at the slow corner. So every macro input above half its
# limit here gets a strong buffer placed at the pin.
set macro_pins [macro_pins data]
repair_design -match_cell_footprint
set over [macro_slews_over $macro_pins 0.5]
puts "macro inputs above half their slew limit: [llength $over]"
puts "macro input buffers: [buffer_macro_inputs $over sg13g2_buf_4 macro_input]"
estimate_parasitics -placement
repair_design -match_cell_footprint

# setup, then hold at every corner
# The setup margin covers what global routing costs before extraction gives part of it
# back (the first pass repaired to +0.1 ns and read -0.25 ns at global route).
# Hold at the macro inputs is repaired to 0.15 ns beyond the usual margin, through a larger
# hold uncertainty on the macro clock pins. Sign-off read these pins up to 0.16 ns worse
# than the placement estimate, because their hold requirement grows with the input slew.
set macro_hold_margin 0.15
set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] [macro_pins clock]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -match_cell_footprint -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -match_cell_footprint -verbose

# downsizing
# Cells off the critical paths are sized down to a setup margin that covers the gap between
# the flow's nominal RC and sign-off's maximum RC as well as the global route's loss. The
# macro input buffers, whose slew the macros' hold needs, and the hold buffers are kept, and
# so is the clock tree. Hold is repaired again after it.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(macro_input|hold|clock_|clkbuf|.*_pad_|.*_feed|.*_drive|.*_clock)} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# The resizer's power recovery takes paths below its setup margin, so every cell on a path
# within the margin is kept as well.
foreach path [find_timing_paths -path_delay max -slack_max $::env(DOWNSIZE_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
puts "kept from downsizing: [llength $kept] cells"
set area_before [sta::format_area [rsz::design_area] 0]
repair_timing -recover_power 100 -setup_margin $::env(DOWNSIZE_MARGIN) -match_cell_footprint -verbose
puts "downsizing: design area from $area_before to [sta::format_area [rsz::design_area] 0] um2"
foreach inst $kept { $inst setDoNotTouch 0 }

# The power recovery does not hold the setup margin (0.244 to 0.163 ns in run r21), so setup
# is repaired again before hold.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -match_cell_footprint -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -match_cell_footprint -verbose

# legal placement
detailed_placement
mirror_cells
check_placement -verbose

# electrical repair on a global route
# Routed wires load the macro inputs more than the placement estimate, and no cell may be
# added once the clock is routed. So a global route of this placement is taken here, macro
# inputs still above 70% of their slew limit get a buffer at the pin, and design repair and
# hold repair run on its parasitics.
set_route_layers
pin_access
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design -match_cell_footprint
set over [macro_slews_over $macro_pins 0.7]
puts "macro inputs above 70% of their slew limit on the global route: [llength $over]"
puts "macro input buffers: [buffer_macro_inputs $over sg13g2_buf_4 routed_macro_input]"
estimate_parasitics -global_routing
repair_design -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -match_cell_footprint -verbose

# spare flop shift hops
# A spare flop hangs on an ungated leaf, ahead of the gated leaves of most flops that it
# shifts into. Sign-off read the worst such hop at +0.025 ns of hold at the fast corner where
# the flow read +0.05 ns (run r25), so every hop under 0.15 ns here gets a delay cell at the
# scan input.
set spare_hops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  foreach path [find_timing_paths -from [get_pins [$inst getName]/CLK] -path_delay min -corner fast \
                  -group_path_count 4 -endpoint_path_count 1] {
    if {[get_property $path slack] >= 0.15} continue
    set endpoint [get_property $path endpoint]
    lassign [[sta::sta_to_db_pin $endpoint] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $endpoint] -buffer_name hold_spare_$spare_hops \
      -net_name hold_spare_$spare_hops -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr spare_hops
  }
}
puts "spare flop shift hops given a delay cell: $spare_hops"
detailed_placement
mirror_cells
check_placement -verbose

# sinks and tree fixed
# Flops, clock gates and every cell of the clock network stay where the tree was balanced
# for them, through antenna repair and routing.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set clocked [regexp {^sg13g2_(sdf|dfr|slgcp)} $master]
  if {!$clocked && [regexp {^sg13g2_(buf|dly|inv)} $master]} {
    set input [$inst findITerm A]
    set clocked [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"}]
  }
  if {$clocked} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "cells fixed in place: $fixed"

# checks
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner {slow typ fast} {
  lassign [macro_hold_slack $macro_pins $corner] corner slack endpoint
  puts [format "macro input hold at %s, %.2f ns margin included: %.3f ns at %s" $corner $macro_hold_margin $slack $endpoint]
}
lassign [worst_macro_slew $macro_pins] pin ratio
puts [format "worst macro input slew: %.0f%% of its limit at %s" [expr {100 * $ratio}] $pin]
if {$ratio > 1} { error "macro input $pin is over its slew limit" }
check_constraints
write_db $::env(STAGE_DB)
