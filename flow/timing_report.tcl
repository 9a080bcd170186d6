source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] macro_inputs.tcl]

# one corner a session, as sign-off times it
set corner $::env(CORNER)
set stage $::env(REPORT_STAGE)
load_clocked_stage $::env(PREVIOUS_DB) $::env(REPORT_SDC) [list $corner]
switch $::env(PARASITICS) {
  placement {}
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  default { error "unknown parasitics $::env(PARASITICS)" }
}
set mode [lindex [split [file rootname [file tail $::env(REPORT_SDC)]] _] end]
set path $::env(REPORT_DIR)/${stage}_${mode}_${corner}_timing.txt

set report [open $path w]
puts $report "$stage, $mode, $corner corner, propagated clocks, $::env(PARASITICS) parasitics (flow/timing_report.tcl)"
close $report
report_worst_slack -max -digits 3 >> $path
report_tns -max -digits 3 >> $path
report_worst_slack -min -digits 3 >> $path
report_tns -min -digits 3 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $path
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $path

set summary [open $::env(REPORT_DIR)/timing_summary.txt a]
puts $summary [format "%-14s %-6s %-5s %-13s setup WNS %7.3f TNS %9.3f (%d failing)  hold WNS %7.3f TNS %8.3f (%d failing)" \
  $stage $mode $corner $::env(PARASITICS) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min]]
close $summary

# memory inputs
# The slew is held against the slow view's limit at every corner.
set macro_pins [macro_pins data]
lassign [macro_hold_slack $macro_pins $corner] corner slack endpoint
lassign [worst_macro_slew $macro_pins] slew_pin ratio
set line [format "macro inputs   %-6s %-5s %-13s hold WNS %7.3f at %s  slew %.0f%% of its limit at %s" \
  $mode $corner $::env(PARASITICS) $slack $endpoint [expr {100 * $ratio}] $slew_pin]
set report [open $path a]
puts $report $line
close $report
set summary [open $::env(REPORT_DIR)/timing_summary.txt a]
puts $summary $line
close $summary
