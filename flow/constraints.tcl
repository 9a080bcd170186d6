source [file join [file dirname [info script]] load.tcl]

# one sign-off mode on the placed design
set mode [file rootname [file tail $::env(MODE_SDC)]]
load_stage $::env(PREVIOUS_DB) $::env(MODE_SDC)
check_constraints
set report [open $::env(REPORT_DIR)/constraints.txt a]
puts $report "$mode: read without warnings, check_setup clean"
close $report
