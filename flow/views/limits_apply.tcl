source [file join [file dirname [info script]] liberty_text.tcl]

set directory $::env(VIEWS_DIR)
set corners {slow typ fast}
set modes {func shift}

# the lowest value of each port over the modes, with the row that gave it
proc corner_limits {corner} {
  set limits {}
  foreach mode $::modes {
    set path $::directory/limits_${corner}_$mode.txt
    set rows [split [string trim [read_text $path]] "\n"]
    if {[llength $rows] == 0} { error "$path is empty" }
    foreach row $rows {
      set kind [lindex $row 0]
      if {$kind ni {input clock output} || [llength $row] < 5 || ![string is double -strict [lindex $row 2]]} {
        error "$path: cannot read '$row'"
      }
      set port [lindex $row 1]
      if {![dict exists $limits $port] || [lindex $row 2] < [lindex [dict get $limits $port] 2]} {
        dict set limits $port [linsert $row end $mode]
      }
    }
  }
  return $limits
}

# why a value stands where it does
proc reason {row} {
  lassign $row kind port value cells limit
  switch -- $kind {
    input { return [expr {$value == $limit ? "first cell" : "port budget"}] }
    clock { return [expr {$value == $limit ? "first cell" : "insertion or port budget"}] }
    output {
      set other [lindex $row 7]
      if {abs($value - ($limit - $other)) < 2e-4} { return "port buffer" }
      return "port budget or table"
    }
  }
}

set report {}
foreach corner $corners {
  set limits [corner_limits $corner]
  set path $directory/cranesbill_mis_$corner.lib
  set text [read_text $path]

  # each attribute after the supply pins of its pin group
  set added 0
  foreach port [dict keys $limits] {
    lassign [dict get $limits $port] kind - value
    set attribute [expr {$kind eq "output" ? "max_capacitance" : "max_transition"}]
    set pattern "pin(\"$port\") \{\n      direction : [expr {$kind eq "output" ? "output" : "input"}];\n      related_power_pin : \"VDD\";\n      related_ground_pin : \"VSS\";\n"
    set start [string first $pattern $text]
    if {$start < 0} { error "$path: no $kind pin $port with its supplies" }
    set at [expr {$start + [string length $pattern]}]
    set text "[string range $text 0 [expr {$at - 1}]][format "      %s : %.4f;\n" $attribute $value][string range $text $at end]"
    incr added
  }
  set pins [regexp -all {\n    pin\("[^"]+"\) \{\n      direction : (?:input|output);} $text]
  if {$added != $pins} { error "$path: limits on $added of $pins signal pins" }
  if {![regsub { \*/\n} $text ",\n   pin limits from flow/views/limits.tcl */\n" text]} { error "$path: no title comment" }
  set output [open $path w]
  puts -nonewline $output $text
  close $output

  # one line for each bus or port, with its range over the bits
  foreach port [lsort -dictionary [dict keys $limits]] {
    set row [dict get $limits $port]
    regsub {\[\d+\]$} $port {} bus
    set key [list $corner [lindex $row 0] $bus]
    if {![dict exists $report $key]} {
      dict set report $key [list [lindex $row 2] [lindex $row 2] [lindex $row 3] [reason $row] 0]
    }
    lassign [dict get $report $key] low high cells why count
    set low [expr {min($low, [lindex $row 2])}]
    set high [expr {max($high, [lindex $row 2])}]
    if {[reason $row] ne $why} { set why "[reason $row] or $why" }
    dict set report $key [list $low $high $cells $why [incr count]]
  }
}

set output [open $directory/cranesbill_mis_limits.txt w]
puts $output [format "%-6s %-6s %-20s %5s %9s %9s  %-40s %s" corner kind port bits lowest highest "first cell or driver" "set by"]
dict for {key values} $report {
  lassign $key corner kind bus
  lassign $values low high cells why count
  puts $output [format "%-6s %-6s %-20s %5d %9.4f %9.4f  %-40s %s" $corner $kind $bus $count $low $high $cells $why]
}
close $output
puts [read_text $directory/cranesbill_mis_limits.txt]
