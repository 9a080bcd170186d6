source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] input_transition.tcl]
source [file join [file dirname [info script]] liberty_text.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set directory $::env(VIEWS_DIR)
set spef $directory/cranesbill_mis_$corner.spef
load_corner $corner
lassign [input_transition] model_rise model_fall
set model_transition [expr {max($model_rise, $model_fall)}]

# the specification's limit on clock insertion, and the model accuracy bar
# A clock pin takes a transition only as long as its insertion stays within the bar of the
# insertion at the model transition, because the SoC balances its tree against the model's
# clock tree path arcs, which are single values.
set insertion_limit 2.7
set accuracy 0.05

# a pin's max_transition or max_capacitance in the kit's Liberty of this corner, else the library default
set variable [dict get {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
proc kit_limit {cell pin attribute} {
  foreach file $::env($::variable) {
    if {![dict exists $::kit_texts $file]} { dict set ::kit_texts $file [read_text $file] }
    set text [dict get $::kit_texts $file]
    if {![regexp -indices "\\ncell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text where] &&
        ![regexp -indices "\\n\\s+cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text where]} continue
    set cell_text [string range $text [lindex $where 0] [group_end $text [lindex $where 0]]]
    if {![regexp -indices "\\n\\s*pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $cell_text where]} { error "$cell has no pin $pin in $file" }
    set pin_text [string range $cell_text [lindex $where 0] [group_end $cell_text [lindex $where 0]]]
    if {[regexp "\\n\\s*$attribute\\s*:\\s*(\[0-9.eE+-\]+)\\s*;" $pin_text -> value]} { return $value }
    if {[regexp "\\n\\s*default_$attribute\\s*:\\s*(\[0-9.eE+-\]+)\\s*;" $text -> value]} { return $value }
    error "no $attribute for $cell/$pin and no default in $file"
  }
  error "no cell $cell in the $::corner libraries"
}
set kit_texts {}

# mode constraints with the parasitics
# The SDC's driving cell would take precedence over the input transitions set below, so it
# is left out. The SPEF is read again after the SDC because a load set after it is not timed.
read_spef $spef
set ::clock_tree_built 1
rename ::set_driving_cell ""
proc ::set_driving_cell {args} {}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# worst setup and hold slack of the paths from or to a port, "-" where none is timed
proc port_slacks {direction port} {
  set result {}
  foreach side {max min} {
    set worst "-"
    foreach path [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} continue
      if {$worst eq "-" || $slack < $worst} { set worst $slack }
    }
    lappend result $worst
  }
  return $result
}

proc meets {slacks} {
  foreach slack $slacks { if {$slack ne "-" && $slack < 0} { return 0 } }
  return 1
}

# the kit's transition limit of the first cells behind an input
proc first_cell_limit {port} {
  set limit ""
  set cells {}
  foreach pin [get_pins -of_objects [get_nets $port]] {
    if {[get_property $pin direction] ne "input"} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    set value [kit_limit $master $name max_transition]
    lappend cells "$master/$name"
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
  }
  if {$limit eq ""} { error "$port drives no cell" }
  return [list $limit [lsort -unique $cells]]
}

# earliest and latest clock arrival at a sink from the clock pin, both edges
proc insertion {clock} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -include_internal_latency -digits 6
  set report [sta::redirect_string_end]
  set earliest ""
  set latest ""
  foreach {- early late} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $report] {
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
  }
  if {$latest eq ""} { error "no latency of $clock in the report:\n$report" }
  return [list $earliest $latest]
}

# the largest transition in a range at which check passes, to 1 ps and rounded down to 0.1 ps
proc largest_passing {low high check} {
  if {![{*}$check $low]} { error "[lindex $check end] fails already at the model transition of $low ns" }
  if {[{*}$check $high]} { return $high }
  while {$high - $low > 0.001} {
    set middle [expr {($low + $high) / 2}]
    if {[{*}$check $middle]} { set low $middle } else { set high $middle }
  }
  return [expr {floor($low * 1e4 + 1e-6) / 1e4}]
}

proc transition_on {port value} {
  set_input_transition $value [get_ports $port]
}

proc data_input_passes {port value} {
  transition_on $port $value
  set slacks [port_slacks from $port]
  transition_on $port $::model_transition
  return [meets $slacks]
}

# every port budget with the clock at that transition
proc clock_budgets_pass {port value} {
  transition_on $port $value
  set passes 1
  foreach other [concat $::data_inputs $::outputs] {
    if {![meets [port_slacks [expr {$other in $::outputs ? "to" : "from"}] $other]]} { set passes 0; break }
  }
  transition_on $port $::model_transition
  return $passes
}

# the insertion limit and the model's insertion with the clock at that transition
proc clock_insertion_passes {port value} {
  transition_on $port $value
  lassign [insertion $port] earliest latest
  transition_on $port $::model_transition
  lassign [dict get $::model_insertion $port] model_earliest model_latest
  return [expr {$latest <= $::insertion_limit && abs($earliest - $model_earliest) <= $::accuracy * $model_earliest &&
    abs($latest - $model_latest) <= $::accuracy * $model_latest}]
}

set results {}
set searched {}
set clocks [lmap clock [all_clocks] { get_name $clock }]
set data_inputs [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
set outputs [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
set_input_transition $model_transition [all_inputs]

# data inputs: the first cells' limit, unless a port budget fails below it
# All inputs are tried at their limit at once, and only those that fail there are searched.
foreach port $data_inputs {
  if {![meets [port_slacks from $port]]} { error "$port fails its budget at the model transition" }
  dict set first_cells $port [first_cell_limit $port]
  transition_on $port [lindex [dict get $first_cells $port] 0]
}
foreach port $data_inputs {
  if {![meets [port_slacks from $port]]} { lappend searched $port }
}
set_input_transition $model_transition [all_inputs -no_clocks]
foreach port $data_inputs {
  lassign [dict get $first_cells $port] limit cells
  if {$port in $searched} {
    dict set input_values $port [largest_passing $model_transition $limit [list data_input_passes $port]]
  } else {
    dict set input_values $port $limit
  }
}
foreach port $data_inputs {
  transition_on $port [dict get $input_values $port]
}
foreach port $data_inputs {
  lassign [dict get $first_cells $port] limit cells
  set slacks [port_slacks from $port]
  if {![meets $slacks]} { error "$port fails its budget with every input at its limit" }
  lappend results [list input $port [dict get $input_values $port] [join $cells ,] $limit {*}$slacks]
}
set_input_transition $model_transition [all_inputs -no_clocks]

# outputs: the port buffer's capacitance limit less the wire and any other pin on the net, at
# most the largest load of the model's tables, then lower table loads while a budget fails
set model [read_text $directory/cranesbill_mis_$corner.lib]
if {![regexp {index_1\("([^"]+)"\)} $model -> index]} { error "no load index in the $corner model" }
set table_loads [lsort -real -decreasing [split [string map {" " ""} $index] ,]]
set scene [sta::cmd_scene]
foreach port $outputs {
  set net [get_nets $port]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { error "$port has [llength $driver] drivers" }
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set name [get_property $driver lib_pin_name]
  set driver_limit [kit_limit $master $name max_capacitance]
  set wire [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
  set pins 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set pins [expr {$pins + [get_property [get_lib_pins -of_objects $pin] capacitance]}]
  }
  set value [expr {floor(min($driver_limit - $wire - $pins, [lindex $table_loads 0]) * 1e4 + 1e-6) / 1e4}]
  dict set loads $port [list $value $master/$name $driver_limit [format %.5f [expr {$wire + $pins}]]]
}
set failing $outputs
set candidates [lrange $table_loads 1 end]
while {[llength $failing]} {
  foreach port $failing { set_load [lindex [dict get $loads $port] 0] [get_ports $port] }
  read_spef $spef
  set still {}
  foreach port $failing {
    set slacks [port_slacks to $port]
    dict set slack $port $slacks
    if {![meets $slacks]} { lappend still $port }
  }
  if {![llength $still]} break
  if {![llength $candidates]} { error "no load of the model's tables meets the budgets of $still" }
  set candidates [lassign $candidates next]
  foreach port $still { dict set loads $port [lreplace [dict get $loads $port] 0 0 $next] }
  set failing $still
}
foreach port $outputs {
  lassign [dict get $loads $port] value driver driver_limit other
  lappend results [list output $port $value $driver $driver_limit {*}[dict get $slack $port] $other]
}

# clocks: the first cells' limit, unless a port budget fails below it, then the insertion
# limit and the model's insertion, timed as the models are without derates
foreach port $clocks {
  lassign [first_cell_limit $port] limit cells
  dict set clock_values $port [list [largest_passing $model_transition $limit [list clock_budgets_pass $port]] $cells $limit]
}
unset_timing_derate
foreach port $clocks {
  dict set model_insertion $port [insertion $port]
}
foreach port $clocks {
  lassign [dict get $clock_values $port] budget_value cells limit
  set value [largest_passing $model_transition $budget_value [list clock_insertion_passes $port]]
  transition_on $port $value
  lassign [insertion $port] earliest latest
  transition_on $port $model_transition
  lappend results [list clock $port $value [join $cells ,] $limit {*}[dict get $model_insertion $port] $earliest $latest]
}

set output [open $directory/limits_${corner}_$mode.txt w]
foreach row $results {
  puts $output [join [lmap field $row { expr {[string is double -strict $field] ? [format %.4f $field] : $field} }] " "]
}
close $output
puts "$corner $mode: [llength $data_inputs] data inputs, [llength $clocks] clocks, [llength $outputs] outputs"
