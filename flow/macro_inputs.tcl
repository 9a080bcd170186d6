# memory input pins and their slew limits

# connected inputs of the macros: the clock pins, or every data, address and control pin
proc macro_pins {kind} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_nets -quiet -of_objects $pin] eq ""} continue
      set clock [string match *_CLK [get_property $pin lib_pin_name]]
      if {$clock == ($kind eq "clock")} { lappend pins $pin }
    }
  }
  if {[llength $pins] == 0} { error "no macro $kind pins found" }
  return $pins
}

# The macros' slow views give every input one max_transition, the tightest value in the file.
proc macro_slew_limit {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[info exists ::macro_slew_limits($master)]} { return $::macro_slew_limits($master) }
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match ${master}_* [file tail $file]]} continue
    set input [open $file]
    set values [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} [read $input]]
    close $input
    set limits {}
    foreach {match value} $values { lappend limits $value }
    if {[llength $limits] == 0} { error "$file has no max_transition" }
    set ::macro_slew_limits($master) [tcl::mathfunc::min {*}$limits]
    return $::macro_slew_limits($master)
  }
  error "no slow view for $master"
}

# {pin slew limit} for each macro input whose slow-corner slew is above the share of its limit
proc macro_slews_over {pins share} {
  set over {}
  foreach pin $pins {
    set limit [macro_slew_limit $pin]
    set slew [get_property $pin slew_max]
    if {$slew > $share * $limit} { lappend over [list $pin $slew $limit] }
  }
  return $over
}

# a strong buffer at the pin, so that its wire to the macro is short
proc buffer_macro_inputs {over cell prefix} {
  set count 0
  foreach row $over {
    set pin [lindex $row 0]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "[get_full_name $pin] has no shape" }
    incr count
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name ${prefix}_buffer_$count \
      -net_name ${prefix}_$count -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $count
}

proc worst_macro_slew {pins} {
  set worst 0
  set worst_pin ""
  foreach pin $pins {
    set ratio [expr {[get_property $pin slew_max] / [macro_slew_limit $pin]}]
    if {$ratio > $worst} { set worst $ratio; set worst_pin [get_full_name $pin] }
  }
  return [list $worst_pin $worst]
}

# {corner slack endpoint} of the worst hold check at the macro inputs
proc macro_hold_slack {pins corner} {
  set path [find_timing_paths -path_delay min -to $pins -corner $corner -group_path_count 1]
  if {[llength $path] == 0} { error "no hold path to the macro inputs at $corner" }
  set path [lindex $path 0]
  return [list $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
