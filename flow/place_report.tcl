source [file join [file dirname [info script]] load.tcl]
load_stage $::env(PREVIOUS_DB) $::env(REPORT_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set reports $::env(REPORT_DIR)

# setup in functional mode at the slow corner, ideal clocks
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > $reports/place_timing.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout} -digits 3 > $reports/place_paths.txt
report_tns -digits 3 >> $reports/place_timing.txt

# every failing endpoint, for the count by unit
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -format end -digits 3 > $reports/place_endpoints.txt
report_worst_slack -max -digits 3 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.txt

set summary [open $reports/place_summary.txt w]
puts $summary "placement, [file rootname [file tail $::env(REPORT_SDC)]], slow corner, ideal clocks, placement parasitics (flow/place_report.tcl)"
puts $summary [format "worst setup slack  %.3f ns" [sta::worst_slack -max]]
puts $summary [format "total negative     %.3f ns" [sta::total_negative_slack -max]]
close $summary

# picture
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png
