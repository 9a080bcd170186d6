# input transition of the timing models and of their check
set input_driver sg13g2_buf_2
set input_load 0.020

# the driver's output transition into the load from an ideal edge, at the loaded corner
# A probe cell on nets of its own is added to the linked design and taken out again. Its
# transitions are read from report_dcalc, because the timer does not time a cell added after
# an earlier update, and the report's input transition and load are checked as well.
proc input_transition {} {
  set cell [lindex [get_lib_cells */$::input_driver] 0]
  if {$cell eq ""} { error "no $::input_driver in the loaded libraries" }
  set probe [make_instance input_transition_probe $cell]
  set name [get_full_name $probe]
  set input [make_net input_transition_in]
  set output [make_net input_transition_out]
  connect_pin $input $name/A
  connect_pin $output $name/X
  set_load $::input_load $output
  sta::redirect_string_begin
  report_dcalc -from $name/A -to $name/X -digits 6
  set report [sta::redirect_string_end]
  delete_instance $probe
  delete_net $input
  delete_net $output

  # each arc: its delay, then its transition, each with the input transition and load
  set transitions {}
  foreach edge {rise fall} heading {{A ^ -> X ^} {A v -> X v}} {
    set start [string first $heading $report]
    if {$start < 0} { error "no $edge arc in the report of $::input_driver:\n$report" }
    set section [string range $report $start end]
    set inputs [regexp -all -inline {input_net_transition = (\S+)} $section]
    set loads [regexp -all -inline {total_output_net_capacitance = (\S+)} $section]
    if {![regexp {\nSlew = (\S+)} $section -> slew] || [llength $inputs] < 4 || [llength $loads] < 4} {
      error "no $edge transition in the report of $::input_driver:\n$report"
    }
    foreach {- input} [lrange $inputs 0 3] {- load} [lrange $loads 0 3] {
      if {$input != 0 || abs($load - $::input_load) > 1e-6} {
        error "$::input_driver was timed from $input ns into $load pF, not from 0 into $::input_load"
      }
    }
    lappend transitions $slew
  }
  return $transitions
}
