source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] feed.tcl]

# one corner a session, with extracted parasitics
set corner $::env(CORNER)
load_clocked_stage $::env(PREVIOUS_DB) $::env(COLUMN_FLOW_SDC) [list $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set report [open $::env(REPORT_DIR)/final_feed.txt a]

# clock feed at the instance pins
# The four arrivals of each clock must lie within 40 ps of each other at every corner.
set failed 0
foreach clock {clk ring_clk} {
  set rows [feed_pins $clock]
  foreach row $rows {
    puts $report [format "%-5s %-14s arrival %.3f ns  transition rise %.1f fall %.1f ps" $corner {*}[lrange $row 0 1] \
      [expr {1000 * [lindex $row 2]}] [expr {1000 * [lindex $row 3]}]]
  }
  set spread [expr {1000 * [feed_spread $rows]}]
  puts $report [format "%-5s %-14s spread %.1f ps" $corner $clock $spread]
  if {$spread > 40} { set failed 1 }
}

# the column's own paths
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report [format "%-5s timing (flow SDC) setup WNS %.3f ns, hold WNS %.3f ns" $corner $setup $hold]
close $report
report_checks -path_delay max -digits 3 -format end
report_checks -path_delay min -digits 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$failed} { error "a clock feed spreads over 40 ps at the $corner corner" }
