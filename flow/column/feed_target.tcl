source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. views input_transition.tcl]

# the models' input transition, at the slow corner alone, since report_dcalc takes one
read_libraries slow
read_db $::env(PREVIOUS_DB)
lassign [input_transition] rise fall
set output [open $::env(REPORT_DIR)/feed_target.txt w]
puts $output "$rise $fall"
close $output
puts [format "model input transition at slow: rise %.1f ps, fall %.1f ps" [expr {1000 * $rise}] [expr {1000 * $fall}]]
