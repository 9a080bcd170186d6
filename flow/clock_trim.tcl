source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
load_clocked_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC) {slow}
set block [ord::get_db_block]
if {[[$block findNet [[[$block findBTerm clk] getNet] getName]] getWire] eq "NULL"} { error "$::env(PREVIOUS_DB) is not routed" }

# parasitics of the routed block at the slow corner
# The tree's own delays are wanted, as the clock check measures them, so the derates go.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The extraction is read back through a SPEF, as the clock check reads it. Annotated directly
# over the placement estimate, it gave arrivals 0.10 to 0.20 ns later than the check's on the
# routed block of run r30, unevenly enough to hide 0.08 ns of skew from the trim.
set spef [file join $::env(REPORT_DIR) clock_trim_slow.spef]
write_spef $spef
read_spef $spef
unset_timing_derate
sta::worst_slack_cmd max

proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "no clock arrives at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}

# leaf drivers
# A leaf driver is the buffer or delay cell that drives flops or macro clock pins of clk. Its
# own delay and the pad right ahead of it are what the trim can change. Cells are only swapped
# for cells of the same or a smaller width at the same origin, so no neighbour and no held
# wire is ever overlapped, and the only wires to redo are those of the swapped cell's pins.
set macro_lead $::env(CLOCK_MACRO_LEAD)
set widths {}
foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  dict set widths $cell [[[ord::get_db] findMaster $cell] getWidth]
}

proc leaf_groups {} {
  global block
  set groups {}
  foreach row [sink_arrivals] {
    lassign $row name pin clock tap arrival
    if {$clock ne "clk"} continue
    set iterm [[$block findInst $name] findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set macro [[[$block findInst $name] getMaster] isBlock]
    dict lappend groups [list [[$driver getInst] getName] $macro] $arrival
  }
  return $groups
}

# latest arrival allowed at each macro leaf: the earliest of the flops that capture its read
# data, since the read path needs the macro clocked no later than them
proc macro_bounds {} {
  global block
  set arrival_of {}
  foreach row [sink_arrivals] {
    lassign $row name pin clock tap arrival
    dict set arrival_of $name $arrival
  }
  set bounds {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set captures {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set flop [[$load getInst] getName]
        if {[$load isInputSignal] && [dict exists $arrival_of $flop]} { lappend captures [dict get $arrival_of $flop] }
      }
    }
    if {[llength $captures] == 0} { error "no capture flop found for [$inst getName]" }
    foreach iterm [$inst getITerms] {
      if {![string match *_CLK [[$iterm getMTerm] getName]]} continue
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      set bound [tcl::mathfunc::min {*}$captures]
      if {[dict exists $bounds [$driver getName]]} { set bound [expr {min($bound, [dict get $bounds [$driver getName]])}] }
      dict set bounds [$driver getName] $bound
    }
  }
  return $bounds
}

# cells whose swap moves a leaf alone: the driver, and the buffers and delay cells above it up
# to the first net that also feeds other leaves, clock gates passed through
proc trim_cells {driver} {
  set cells [list $driver]
  set inst $driver
  while {1} {
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK] }
    set net [$pin getNet]
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads != 1 || [$net getFirstOutput] eq "NULL"} break
    set inst [[$net getFirstOutput] getInst]
    if {[regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]]} { lappend cells $inst }
  }
  return $cells
}

# A macro clock pin bounds the spread early at its own arrival, as the clock check counts it,
# and late at its arrival plus its lead, so that a trim never takes it closer to the flops
# around it than the lead. Counted at arrival plus lead at both ends, the first north macro's
# pins were left 0.33 ns ahead of the latest flop in run r30.
proc skew_of {groups} {
  global macro_lead
  set values {}
  dict for {key arrivals} $groups {
    lassign $key name macro
    foreach value $arrivals {
      lappend values $value
      if {$macro} { lappend values [expr {$value + $macro_lead}] }
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set groups [leaf_groups]
set bounds [macro_bounds]
set all {}
dict for {key arrivals} $groups { lappend all {*}$arrivals }
puts [format "before trim: %d sinks from %.3f to %.3f ns, skew %.3f ns" [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

# trim
# The leaves furthest from the middle of the spread are taken in turn. Each tries every
# allowed swap of its cells and keeps the one that brings its arrival nearest the middle,
# unless that widens the spread. A swap drops the extracted parasitics of the nets at the
# swapped pins, so its effect is the change of the delay from the top of the leaf's own
# cells to its sinks, with every candidate timed in that same state, and the arrivals of the
# other leaves stay as extracted.
proc leaf_delay {top driver} {
  sta::find_timing_cmd 0
  set pin [$top findITerm A]
  if {$pin eq "NULL"} { set pin [$top findITerm CLK] }
  set arrivals {}
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend arrivals [pin_arrival $iterm] }
  }
  return [expr {[mean $arrivals] - [pin_arrival $pin]}]
}

# worst slew at a leaf's sinks
# A swap may not take it past 0.15 ns at slow. The typical slew runs at about 0.87 of the
# slow one on this tree, so that keeps the sinks well inside sign-off's 0.15 ns at typical.
proc leaf_slew {driver} {
  set worst 0
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set slew_bar 0.15

set swapped {}
set original_of {}
set tried [dict create]
set limit $::env(CLOCK_TRIM_LIMIT)
for {set step 0} {$step < $limit} {incr step} {
  lassign [skew_of $groups] low high
  set middle [expr {($low + $high) / 2}]
  set worst ""
  dict for {key arrivals} $groups {
    lassign $key name macro
    set late [expr {[tcl::mathfunc::max {*}$arrivals] + ($macro ? $macro_lead : 0)}]
    set early [tcl::mathfunc::min {*}$arrivals]
    foreach {end level} [list late $late early $early] {
      set distance [expr {abs($level - $middle)}]
      if {[dict exists $tried "$name $end"]} continue
      if {$worst eq "" || $distance > [lindex $worst 0]} { set worst [list $distance $name $end $macro] }
    }
  }
  if {$worst eq ""} break
  lassign $worst distance name end macro
  dict set tried "$name $end" 1
  set driver [$block findInst $name]
  set cells [trim_cells $driver]
  set top [lindex $cells end]
  set key [list $name $macro]
  set arrivals [dict get $groups $key]
  set level [expr {$end eq "late" ? [tcl::mathfunc::max {*}$arrivals] + ($macro ? $macro_lead : 0) : [tcl::mathfunc::min {*}$arrivals]}]

  set best ""
  foreach inst $cells {
    set original [[$inst getMaster] getName]
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$original]
    set reference [leaf_delay $top $driver]
    foreach cell [dict keys $widths] {
      if {$cell eq $original || [dict get $widths $cell] > [dict get $widths $original]} continue
      if {[string match sg13g2_dly* $cell] && $inst eq $driver} continue
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$cell]
      set change [expr {[leaf_delay $top $driver] - $reference}]
      set slew [leaf_slew $driver]
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$original]
      set error [expr {abs($level + $change - $middle)}]
      if {$slew > $slew_bar} continue
      if {$macro && [tcl::mathfunc::max {*}$arrivals] + $change > [dict get $bounds $name]} continue
      if {$error < abs($level - $middle) - 0.005 && ($best eq "" || $error < [lindex $best 0])} {
        set best [list $error $inst $cell $change]
      }
    }
  }
  if {$best eq ""} continue
  lassign $best error inst cell change
  set trial [dict replace $groups $key [lmap value $arrivals { expr {$value + $change} }]]
  lassign [skew_of $trial] trial_low trial_high
  if {$trial_high - $trial_low > $high - $low + 0.001} continue
  if {![dict exists $swapped [$inst getName]]} { dict set original_of [$inst getName] [[$inst getMaster] getName] }
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$cell]
  dict set swapped [$inst getName] $cell
  set groups $trial
  puts [format "%s: %s, %s leaf %s moved by %+.3f ns, spread now %.3f ns" [$inst getName] $cell $end $name $change [expr {$trial_high - $trial_low}]]
}
set all {}
dict for {key arrivals} $groups { lappend all {*}$arrivals }
puts [format "after trim, as estimated: %d cells swapped, sinks from %.3f to %.3f ns, skew %.3f ns" [dict size $swapped] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

# swaps and the nets they touch, for the route session
# OpenRCX reorders the wires it extracts, so this session writes no database.
set names {}
dict for {name cell} $swapped {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[lsearch -exact $names [$net getName]] < 0} { lappend names [$net getName] }
  }
}
puts "nets to reroute: [llength $names]"
set report [open $::env(REPORT_DIR)/clock_trim.txt w]
dict for {name cell} $swapped { puts $report [list swapped $name $cell [dict get $original_of $name]] }
foreach name $names { puts $report [list rerouted $name] }
close $report
