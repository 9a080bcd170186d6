# clock arrivals at every sink, in ns, with propagated clocks

# {instance pin clock tap arrival}: the latest rising arrival at each register and macro
# clock pin; clock gates are no sinks. The tap is the first net named clock_* above the pin.
proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set rows {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { error "no clock arrives at [$inst getName]/[[$iterm getMTerm] getName]" }
    set arrival [sta::time_sta_ui [$path arrival]]
    lassign [clock_path [$iterm getNet]] clock tap
    lappend rows [list [$inst getName] [[$iterm getMTerm] getName] $clock $tap $arrival]
  }
  return $rows
}

# the clock port above a net and the tap net (the first net named clock_<region>_N on the way)
proc clock_path {net} {
  set tap ""
  while {$net ne "NULL"} {
    if {$tap eq "" && [regexp {^clock_(north_west|south_west|centre|east)_[0-9]+$} [$net getName] -> region]} { set tap $region }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $tap] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return [list "" $tap]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {group {count min mean max}} for the rows of one clock, grouped by tap and by kind
proc arrival_summary {rows clock} {
  set groups {}
  foreach row $rows {
    lassign $row inst pin row_clock tap arrival
    if {$row_clock ne $clock} continue
    set macro [[[[ord::get_db_block] findInst $inst] getMaster] isBlock]
    dict lappend groups all $arrival
    dict lappend groups [expr {$macro ? "macro pins" : "flops"}] $arrival
    if {$tap ne ""} { dict lappend groups "$tap [expr {$macro ? {macro pins} : {flops}}]" $arrival }
  }
  set summary {}
  dict for {group values} $groups {
    dict set summary $group [list [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
  return $summary
}

proc print_summary {summary {channel stdout}} {
  puts $channel [format "  %-24s %6s %8s %8s %8s %8s" group sinks min mean max spread]
  foreach group [lsort [dict keys $summary]] {
    lassign [dict get $summary $group] count low average high
    puts $channel [format "  %-24s %6d %8.3f %8.3f %8.3f %8.3f" $group $count $low $average $high [expr {$high - $low}]]
  }
}
