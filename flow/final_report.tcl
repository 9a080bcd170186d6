source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]

# router markers
set markers 0
if {[file exists $::env(REPORT_DIR)/route_drc.rpt]} {
  set input [open $::env(REPORT_DIR)/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
} else {
  error "no router report $::env(REPORT_DIR)/route_drc.rpt"
}

set summary [open $::env(REPORT_DIR)/final_summary.txt w]
puts $summary "final layout [file tail $::env(PREVIOUS_DB)] (flow/final_report.tcl)"
puts $summary [format "router markers     %d" $markers]
close $summary

# picture
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(REPORT_DIR)/route.png
