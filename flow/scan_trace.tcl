# clock and scan tracing on the database

proc is_repeater {master} {
  return [regexp {^sg13g2_(buf_|dlygate|dlyb|inv_)} [$master getName]]
}

# the input port that clocks a net, through clock buffers and clock gates
proc clock_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$inverted} { return "[$bterm getName] inverted" }
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_slgcp* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      if {[string match sg13g2_inv_* [$master getName]]} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the input port behind a net, through buffers only
proc enable_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the scan inputs and scan outputs that a net reaches through repeaters, with the parity of the path
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[is_repeater $master]} {
        set flip [string match sg13g2_inv_* [$master getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
  }
  return $found
}

# each chain's flops from scan_in to scan_out; an error on a fork, a break or an inversion
proc trace_chains {block count} {
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$net eq "NULL"} { error "scan_in\[$index\] is not connected" }
    set chain {}
    set seen {}
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} { error "chain $index forks or breaks after [llength $chain] flops ([llength $loads] scan loads)" }
      lassign [lindex $loads 0] kind target inverted
      if {$inverted} { error "chain $index is inverted after [llength $chain] flops" }
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$index\]"} { error "chain $index ends at $target" }
        break
      }
      if {[dict exists $seen $target]} { error "chain $index loops at [$target getName]" }
      dict set seen $target 1
      lappend chain $target
      set net [[$target findITerm Q] getNet]
    }
    lappend chains $chain
  }
  return $chains
}

# synchronizer first stages and their second stages
# Synthesis puts the synchronous reset between the stages, so they are paired by name.
proc synchronizer_pairs {block} {
  set by_name {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    regsub {\$.*$} [string map {\\ ""} [$inst getName]] "" register
    dict set by_name $register $inst
  }
  set pairs {}
  dict for {register inst} $by_name {
    if {![regexp {^(.*_sync/)first_stage$|^(.*_rst_sync/)(a?sync)_first$} $register -> prefix reset_prefix kind]} continue
    set second [expr {$prefix ne "" ? "${prefix}q" : "${reset_prefix}${kind}_second"}]
    if {![dict exists $by_name $second]} { error "synchronizer stage $register has no second stage $second" }
    dict set pairs $inst [dict get $by_name $second]
  }
  return $pairs
}

# no chain may end on a synchronizer's first stage or shift it into anything but its second stage
proc check_chain_ends {block chains} {
  set pairs [synchronizer_pairs $block]
  set index 0
  foreach chain $chains {
    set position 0
    foreach inst $chain {
      if {[dict exists $pairs $inst]} {
        set next [lindex $chain [expr {$position + 1}]]
        if {$next eq ""} { error "chain $index ends on the synchronizer stage [$inst getName]" }
        if {$next ne [dict get $pairs $inst]} {
          error "synchronizer stage [$inst getName] shifts into [$next getName], not its second stage"
        }
      }
      incr position
    }
    incr index
  }
  return [dict size $pairs]
}

proc write_chain_report {chains path generator} {
  set report [open $path w]
  puts $report "# scan chains as stitched, written by $generator; position 0 takes scan_in, the last position drives scan_out"
  puts $report [format "%-5s %-8s %-72s %s" chain position flop clock]
  set index 0
  foreach chain $chains {
    set position 0
    foreach inst $chain {
      set clock [clock_source [[$inst findITerm CLK] getNet]]
      puts $report [format "%-5d %-8d %-72s %s" $index $position [string map {\\ ""} [$inst getName]] $clock]
      incr position
    }
    incr index
  }
  close $report
}
