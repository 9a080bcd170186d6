# {pin arrival rise_slew fall_slew} in ns for each instance pin of a clock, latest arrival
proc feed_pins {clock} {
  sta::worst_slack_cmd max
  set rows {}
  foreach pin [get_pins -of_objects [get_cells u_ch*] -filter "name == $clock"] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { error "no clock arrives at [get_full_name $pin]" }
    lappend rows [list [get_full_name $pin] [sta::time_sta_ui [$path arrival]] \
      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
  if {[llength $rows] != 4} { error "$clock reaches [llength $rows] instance pins, not four" }
  return [lsort -index 0 $rows]
}

proc feed_spread {rows} {
  set arrivals [lmap row $rows {lindex $row 1}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}
