source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

# one corner a session
set corner $::env(CORNER)
load_clocked_stage $::env(PREVIOUS_DB) $::env(REPORT_SDC) [list $corner]
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set block [ord::get_db_block]
set rows [sink_arrivals]
set report [open $::env(REPORT_DIR)/$::env(REPORT_STAGE)_clocks.txt a]
puts $report "$::env(REPORT_STAGE), $corner corner, arrivals in ns (flow/clock_report.tcl)"

# insertion and skew over every sink, macro clock pins included
foreach clock {clk ring_clk} {
  set times {}
  foreach row $rows {
    if {[lindex $row 2] eq $clock} { lappend times [lindex $row 4] }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-8s %5d sinks  insertion %.3f  skew %.3f  mean %.3f" $clock [llength $times] $high [expr {$high - $low}] [mean $times]]
  print_summary [arrival_summary $rows $clock] $report
}

# port registers against the mean
# A port register is the flop that a port reaches through buffers and delay cells alone.
proc port_flops {bterm} {
  set found {}
  set pending [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$input} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] in {D SCD}} {
          lappend found $inst
        } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend pending [[$inst findITerm A] getNet]
      }
    }
  }
  return [lsort -unique $found]
}
set arrival_of {}
foreach row $rows {
  dict set arrival_of [lindex $row 0] [lindex $row 4]
}
set means {}
foreach clock {clk ring_clk} {
  set times {}
  foreach row $rows {
    if {[lindex $row 2] eq $clock && ![[[$block findInst [lindex $row 0]] getMaster] isBlock]} { lappend times [lindex $row 4] }
  }
  dict set means $clock [mean $times]
}
puts $report "port registers, furthest from their clock's mean register arrival"
puts $report [format "  %-14s %6s %10s %10s" interface flops "clock" "offset"]
foreach {interface pattern} {sample smp_* markers_in fm_in_* markers_out fm_out_* range_bins rb_* ring_in ring_in_* ring_out ring_out_* scan_in scan_in* scan_out scan_out*} {
  set worst 0
  set count 0
  set clock ""
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach inst [port_flops $bterm] {
      lassign [clock_path [[$inst findITerm CLK] getNet]] clock tap
      set offset [expr {[dict get $arrival_of [$inst getName]] - [dict get $means $clock]}]
      if {abs($offset) > abs($worst)} { set worst $offset }
      incr count
    }
  }
  puts $report [format "  %-14s %6d %10s %+10.3f" $interface $count $clock $worst]
}

# clock pin slew
set worst 0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
}
puts $report [format "worst register clock pin slew %.3f ns at %s" $worst $worst_pin]
puts $report ""
close $report
