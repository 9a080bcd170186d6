source [file join [file dirname [info script]] corner.tcl]

set corner $::env(CORNER)
set directory $::env(VIEWS_DIR)
set library cranesbill_mis_[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
load_corner $corner
read_sdc $::env(MODEL_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }

# every input, clocks included, at the interface driver's transition
# write_timing_model gives setup and hold as single values, which hold only at the input
# transition that the model is written at. No output load is set, since the output arcs are
# tables over load and write_timing_model ignores the SDC's port loads.
source [file join [file dirname [info script]] input_transition.tcl]
source [file join [file dirname [info script]] liberty_text.tcl]
lassign [input_transition] rise fall
set_input_transition -rise $rise [all_inputs]
set_input_transition -fall $fall [all_inputs]

# parasitics, with nothing timed before the models are written
# Once a net is timed with its parasitics, the timer keeps the port load of that moment, and
# the load sweep of write_timing_model would then shift every output arc by the SDC's load.
read_spef $directory/cranesbill_mis_$corner.spef

# model, then the same with the paths through asynchronous clears
# Clear arcs are off in the first, because with them the timer also follows clock-launched
# paths through the reset pins of the range-bin registers and spoils their clock-to-output arcs.
set plain $directory/$library.plain.lib
set cleared $directory/$library.cleared.lib
write_timing_model -library_name $library -cell_name cranesbill_mis $plain
set sta_preset_clear_arcs_enabled 1
write_timing_model -library_name $library -cell_name cranesbill_mis $cleared
set sta_preset_clear_arcs_enabled 0

# mean register clock arrival from an ideal edge at the pin, for the hand-off SDC
# The clock paths are the same in both modes, since the clock gates' delay does not depend
# on their enables.
set_input_transition 0 [all_inputs]
source /opt/signoff/sdc.tcl
set output [open $directory/clock_arrival_$corner.txt w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  puts $output [format "%s %s %.4f" $corner $clock [mean_clock_arrival $clock]]
}
close $output

proc pin_group {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} { error "no pin $name in the model" }
  return [list $start [group_end $text $start]]
}

# text put at the start of the line that holds index
proc insert_before_line {text index addition} {
  set line_start [expr {[string last "\n" $text $index] + 1}]
  return "[string range $text 0 [expr {$line_start - 1}]]$addition[string range $text $line_start end]"
}

# {start end} of each timing group inside a range
proc timing_groups {text start end} {
  set found {}
  while {[set at [string first "timing() \{" $text $start]] >= 0 && $at < $end} {
    set close [group_end $text $at]
    lappend found [list $at $close]
    set start $close
  }
  return $found
}

set text [read_text $plain]
set with_clears [read_text $cleared]
file delete $plain $cleared
set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
set resets {rst_n ring_rst_n}

# asynchronous assertion of each reset, seen at the outputs that it clears
set clears {}
foreach port [lmap port [all_outputs] { get_full_name $port }] {
  lassign [pin_group $with_clears $port] start end
  foreach group [timing_groups $with_clears $start $end] {
    set body [string range $with_clears {*}$group]
    if {![regexp {related_pin : "([^"]+)"} $body -> related] || $related ni $resets} continue
    if {![regexp {timing_type : combinational;} $body]} { error "$port: unexpected arc from $related" }
    set falls [regexp {cell_fall} $body]
    set rises [regexp {cell_rise} $body]
    if {$falls && !$rises} {
      set sense positive_unate
    } elseif {$rises && !$falls} {
      set sense negative_unate
    } else {
      error "$port: $related both sets and clears it"
    }
    regsub {timing_type : combinational;} $body "timing_sense : $sense;\n        timing_type : clear;" body
    dict lappend clears $port $body
  }
}
if {![dict size $clears]} { error "no output is cleared asynchronously by $resets" }

# resets: no check against the clocks
# Each reset is released through a two-flop synchronizer, and the interface lets a release
# fall anywhere in the clock cycle, so the synchronizers' setup and recovery arcs are left
# out. The interface's minimum assertion of 200 ns stays as a pulse width.
foreach reset $resets {
  lassign [pin_group $text $reset] start end
  set groups [timing_groups $text $start $end]
  foreach group [lreverse $groups] {
    lassign $group from to
    set line_start [expr {[string last "\n" $text $from] + 1}]
    set text [string replace $text $line_start [expr {$to + 1}] ""]
  }
  lassign [pin_group $text $reset] start end
  set text [insert_before_line $text $end "      min_pulse_width_low : 200.000;\n"]
}
foreach port [lsort -dictionary [dict keys $clears]] {
  lassign [pin_group $text $port] start end
  set groups [join [lmap body [dict get $clears $port] { format "      %s\n" $body }] ""]
  set text [insert_before_line $text $end $groups]
}

# supplies as power pins
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "no nominal voltage in the model" }
foreach {supply type} {VDD primary_power VSS primary_ground} {
  lassign [pin_group $text $supply] start end
  set text [string replace $text $start $end "pg_pin(\"$supply\") \{\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    \}"]
}
regsub {(\n  voltage_unit[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
set count [regsub -all {(\n    pin\("[^"]+"\) \{\n      direction : \w+;\n)} $text \
  "\\1      related_power_pin : \"VDD\";\n      related_ground_pin : \"VSS\";\n" text]
if {$count != [llength $ports] - 2} { error "$count of [expr {[llength $ports] - 2}] signal pins have their supplies" }

# footprint and title
set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
if {![regsub {area : [0-9.]+\s*\n} $text [format "area : %.3f;\n" $area] text]} { error "no area in the model" }
set title "Cranesbill-MIS, func mode, $corner corner ($library)"
if {![regsub {comment\s*: "";} $text "comment : \"$title\";" text]} { error "no comment in the model" }
set inputs [format "every input at %.1f ps rise and %.1f ps fall, the transition of %s into %g fF" \
  [expr {$rise * 1000}] [expr {$fall * 1000}] $input_driver [expr {$input_load * 1000}]]
set text "/* generated by flow/views/liberty.tcl from the final layout, its $corner parasitics and the timing-model\n   SDC, $inputs */\n$text"

# every port is a pin with arcs, but test_mode, which is static in each mode
set summary {}
set groups 0
foreach port $ports {
  if {$port in {VDD VSS}} continue
  lassign [pin_group $text $port] start end
  set kinds {}
  foreach group [timing_groups $text $start $end] {
    set body [string range $text {*}$group]
    regexp {timing_type : (\w+);} $body -> kind
    set related ""
    regexp {related_pin : "([^"]+)";} $body -> related
    lappend kinds [string trim "$kind $related"]
    incr groups
  }
  set pattern "related_pin : \"[string map {[ \\[ ] \\]} $port]\";"
  if {$port ni {clk ring_clk} && [set clearing [regexp -all $pattern $text]]} { lappend kinds "clear of $clearing outputs" }
  if {![llength $kinds] && $port ne "test_mode"} { error "$port has no arc in the model" }
  dict set summary $port $kinds
}
lassign [pin_group $text clk] start end
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" [string range $text $start $end] -> value]} {
    error "clk has no $kind arc"
  }
  dict set insertion $kind $value
}

set output [open $directory/cranesbill_mis_$corner.lib w]
puts -nonewline $output $text
close $output

set report [open $directory/cranesbill_mis_${corner}_arcs.txt w]
puts $report [format "%s: %d pins, %d timing groups, %d of them clear arcs, clk insertion %.3f to %.3f ns (rise), %s" \
  $library [dict size $summary] $groups [llength [concat {*}[dict values $clears]]] \
  [dict get $insertion min_clock_tree_path] [dict get $insertion max_clock_tree_path] $inputs]
dict for {port kinds} $summary { puts $report "$port: [join $kinds {, }]" }
close $report
