read_db $::env(SYNTH_DB)
set block [ord::get_db_block]

# cells by kind
array set count {macro 0 flop 0 clock_gate 0 buffer 0 tie 0 logic 0}
array set area {macro 0 flop 0 clock_gate 0 buffer 0 tie 0 logic 0}
set kept {}
set unit_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_*df* $name]} {
    set kind flop
  } elseif {[string match sg13g2_*gcp_* $name]} {
    set kind clock_gate
  } elseif {[string match sg13g2_buf_* $name]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]

  # registers kept apart by name
  # the register is the name without its bit index and cell suffix, its leaf follows the
  # last hierarchy or generate separator
  regsub {(\[[0-9]+\])*\$.*$} [string map {\\ ""} [$inst getName]] "" register
  set leaf [lindex [split $register "/."] end]
  if {$kind eq "flop" && [string match *_group* $leaf]} {
    dict incr kept $register
  }
  if {$kind eq "flop"} {
    set unit [expr {[string first / $register] < 0 ? "top level" : [lindex [split $register /] 0]}]
    dict incr unit_flops $unit
  }
}

set logic_cells [expr {$count(logic) + $count(flop) + $count(clock_gate)}]
set logic_area [expr {$area(logic) + $area(flop) + $area(clock_gate)}]
set report [open $::env(REPORT_DIR)/synth_cells.txt w]
puts $report "cell count after synthesis (flow/synth_report.tcl on [file tail $::env(SYNTH_DB)])"
puts $report ""
puts $report [format "%-34s %8s %12s" kind cells "area um2"]
foreach kind {logic flop clock_gate buffer tie macro} {
  puts $report [format "%-34s %8d %12.0f" $kind $count($kind) $area($kind)]
}
puts $report [format "%-34s %8d %12.0f" "logic cells, buffers and ties aside" $logic_cells $logic_area]
puts $report ""
puts $report "flops by unit"
foreach unit [lsort [dict keys $unit_flops]] {
  puts $report [format "  %-32s %6d" $unit [dict get $unit_flops $unit]]
}
puts $report ""
puts $report "registers kept apart (*_group*): [dict size $kept] names, [tcl::mathop::+ 0 {*}[dict values $kept]] flops"
dict for {register bits} $kept {
  puts $report [format "  %-60s %4d" $register $bits]
}
close $report
