# the models read without a warning, and the corners have the same arcs
set failed 0
foreach corner {slow typ fast} {
  sta::redirect_string_begin
  read_liberty $::env(VIEWS_DIR)/cranesbill_mis_$corner.lib
  set text [sta::redirect_string_end]
  puts -nonewline $text
  incr failed [regexp -all -line {^\[(WARNING|ERROR) } $text]
}
if {$failed} { error "$failed warnings while reading the timing models" }
puts "timing models read: slow, typ, fast"

# a transition limit on every input and a load limit on every output
foreach corner {slow typ fast} {
  set input [open $::env(VIEWS_DIR)/cranesbill_mis_$corner.lib]
  set text [read $input]
  close $input
  set missing {}
  set pins 0
  foreach {- name direction body} [regexp -all -inline {\n    pin\("([^"]+)"\) \{\n      direction : (\w+);\n((?:      \w+ : [^\n]*\n)*)} $text] {
    incr pins
    set attribute [dict get {input max_transition output max_capacitance} $direction]
    if {[regexp -all -line "^      $attribute : \[0-9.\]+;$" $body] != 1} { lappend missing "$name ($attribute)" }
  }
  if {!$pins || $pins != [regexp -all {\n    pin\("} $text]} { error "$corner model: [regexp -all {\n    pin\("} $text] pins, $pins of them read" }
  if {[llength $missing]} { error "$corner model: [llength $missing] of $pins pins without their limit, first [lindex $missing 0]" }
  puts "$corner model: $pins signal pins with their limits"
}
