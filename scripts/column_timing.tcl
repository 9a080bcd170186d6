source /opt/signoff/sdc.tcl

set kind $::env(COLUMN_KIND)
set result [open $::env(COLUMN_RESULT) w]

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# one corner a session
foreach file $::env(COLUMN_LIBERTY) { read_liberty $file }
foreach file $::env(COLUMN_NETLISTS) { read_verilog $file }
link_design $::env(COLUMN_TOP)

# The timer does not join a net that crosses an instance's edge across the files that
# read_spef -path reads, so each such net is given whole in a file of its own. Its parts are
# listed here: the net outside each instance pin, and the net's pins and ports outside.
if {$kind eq "boundary"} {
  foreach instance $::env(COLUMN_INSTANCES) {
    foreach pin [get_pins $instance/*] {
      set net [$pin net]
      if {$net eq "NULL"} continue
      set name [get_full_name $net]
      puts $result "boundary $instance [get_name $pin] $name"
      if {[info exists seen($name)]} continue
      set seen($name) 1
      foreach port [get_ports -quiet -of_objects $net] {
        puts $result "port $name [get_full_name $port] [get_property $port direction]"
      }
      foreach outside [get_pins -quiet -of_objects $net] {
        set label [get_full_name $outside]
        if {![$outside is_leaf] || [[$outside instance] parent] ne [sta::top_instance]} continue
        puts $result "cell $name $label [get_property $outside direction] [get_name [[$outside instance] cell]]"
      }
    }
  }
  puts $result "done"
  close $result
  exit
}

# parasitics: the column's own nets, then each instance's from the block's extraction
if {$::env(COLUMN_SPEF) ne ""} {
  read_spef $::env(COLUMN_SPEF)
  puts $result "parasitics column $::env(COLUMN_SPEF)"
} else {
  puts $result "parasitics column none"
}
foreach {instance spef} $::env(COLUMN_BLOCK_SPEFS) {
  read_spef -path $instance $spef
  puts $result "parasitics $instance $spef"
}
if {$::env(COLUMN_STITCHED) ne ""} {
  read_spef $::env(COLUMN_STITCHED)
  puts $result "parasitics edges $::env(COLUMN_STITCHED)"
}
sta::with_output_to_variable report { report_parasitic_annotation }
regexp {Found (\d+) unannotated} $report -> missing
regexp {Found (\d+) partially} $report -> partial
puts $result "annotation [expr {[info exists missing] ? $missing : -1}] [expr {[info exists partial] ? $partial : -1}]"

# The mode SDC is read whole but for its port budgets, which count from the instance clock
# pins. Those pins are hierarchical in the flat netlist, where a reference pin crashes the
# timer, and the budgets below count from the mean register arrival instead.
rename ::set_input_delay ::column_input_delay
rename ::set_output_delay ::column_output_delay
set ::referenced 0
proc ::set_input_delay {args} {
  if {"-reference_pin" in $args} { incr ::referenced; return }
  ::column_input_delay {*}$args
}
proc ::set_output_delay {args} {
  if {"-reference_pin" in $args} { incr ::referenced; return }
  ::column_output_delay {*}$args
}
read_sdc $::env(COLUMN_SDC)
rename ::set_input_delay {}
rename ::set_output_delay {}
rename ::column_input_delay ::set_input_delay
rename ::column_output_delay ::set_output_delay
puts $result "referenced $::referenced"

# crossings inside the instances
# Every path between clk and ring_clk passes a synchronized handshake inside an instance, so
# the block's own bound of one clk period applies, and hold does not. The column's own SDC
# has no such path, since the models hide the instances' registers.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_propagated_clock [all_clocks]

# mean register arrival of each clock over all four instances, memories left out as in the
# block's own budgets
set means [dict create]
if {$kind eq "flat"} {
  dict for {clock pins} [::clock_arrival::latencies $::env(COLUMN_MEMORIES)] {
    set times {}
    dict for {pin corners} $pins { lappend times [lindex $corners 1] }
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $result "mean $clock [ns [dict get $means $clock]] [llength $times]"
  }
} else {
  foreach {clock value} $::env(COLUMN_MEANS) { dict set means $clock [expr {$value * 1e-9}] }
}

# port budgets of the requirements against that mean
foreach {pattern clock direction most least} $::env(COLUMN_BUDGETS) {
  set ports [get_ports $pattern]
  set mean [expr {[dict get $means $clock] * 1e9}]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$most + $mean}] $ports
    set_input_delay -clock $clock -min [expr {$least + $mean}] $ports
  } else {
    set_output_delay -clock $clock -max [expr {$most - $mean}] $ports
    set_output_delay -clock $clock -min [expr {$least - $mean}] $ports
  }
}

# worst path of each group, setup and hold
proc report_groups {result label} {
  foreach {name way pattern} $::env(COLUMN_GROUPS) {
    set objects [expr {[string match ports* $way] ? [get_ports $pattern] : [get_pins $pattern]}]
    set option [dict get {ports_from -from ports_to -to pins_through -through} $way]
    foreach side {max min} {
      set found [find_timing_paths $option $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $found]} {
        puts $result "$label $name $side none"
        continue
      }
      set path [lindex $found 0]
      puts $result [format "%s %s %s %.4f %s %s %s" $label $name $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_name [get_property $path endpoint_clock]]]
    }
  }
}
report_groups $result group

# worst path of every clock over the whole design
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set label [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
    puts $result [format "worst %s %s %.4f %s %s" $label $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# The tree's own delays are wanted from here on, so the derates of the SDC are taken off.
# The models are written without derates too, so the groups are compared without them.
unset_timing_derate
sta::worst_slack_cmd max
report_groups $result nominal

# arrival and slew of each clock at every instance, and at every sink of the column
set origins [dict create]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set port_vertex [lindex [[sta::get_port_pin_error port [get_ports $clock]] vertices] 0]
  set origin [lindex [dict get [::clock_arrival::at_vertex $port_vertex rise] $clock] 1]
  dict set origins $clock $origin
  puts $result "origin $clock [ns $origin]"
  foreach instance $::env(COLUMN_INSTANCES) {
    if {$kind eq "flat"} {
      # the first cells on the block's own clock net stand for its pin
      set loads {}
      set pins [[get_nets $instance/$clock] connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf] && [string match $instance/* [get_full_name $pin]]} { lappend loads $pin }
      }
      $pins finish
    } else {
      set loads [list [get_pins $instance/$clock]]
    }
    foreach pin $loads {
      set vertex [lindex [$pin vertices] 0]
      set arrivals [::clock_arrival::at_vertex $vertex rise]
      if {![dict exists $arrivals $clock]} {
        puts $result "unreached $clock $instance [get_full_name $pin]"
        continue
      }
      set arrival [lindex [dict get $arrivals $clock] 1]
      puts $result "pin $clock $instance [get_full_name $pin] [ns [expr {$arrival - $origin}]] [ns [$vertex slew rise max]]"
    }
  }
}
if {$kind eq "flat"} {
  dict for {clock pins} [::clock_arrival::latencies] {
    set origin [dict get $origins $clock]
    dict for {pin corners} $pins {
      puts $result "sink $clock [get_full_name $pin] [ns [expr {[lindex $corners 1] - $origin}]]"
    }
  }
}
puts $result "done"
close $result
