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

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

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
