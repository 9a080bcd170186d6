source [file join [file dirname [info script]] changes.tcl]
source [file join [file dirname [info script]] clusters.tcl]
source [file join [file dirname [info script]] .. held_shapes.tcl]
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]
set clusters [read_clusters $block]

# The database escapes the hierarchy separator and bus brackets of synthesized names.
proc find_instance {name} {
  set instance [$::block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$instance eq "NULL"} { set instance [$::block findInst $name] }
  if {$instance eq "NULL"} { error "no instance $name in the start database" }
  return $instance
}

# loads in the database and on patch pins
set patch_loads {}
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  if {[dict exists $::patch_loads [$net getName]]} {
    incr count [llength [dict get $::patch_loads [$net getName]]]
  }
  return $count
}

# An input port reaches the logic through its port buffer.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] == 1} {
    set buffer [[lindex $inputs 0] getInst]
    if {[string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm X] getNet]
    }
  }
  return $net
}

proc reference {kind args} {
  switch $kind {
    pin { return [[[find_instance [lindex $args 0]] findITerm [lindex $args 1]] getNet] }
    port { return [port_net [lindex $args 0]] }
    new {
      set net [$::block findNet [lindex $args 0]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block [lindex $args 0]] }
      return $net
    }
    tie { return tie[lindex $args 0] }
  }
  error "unknown net reference $kind $args"
}

# patch list
set input [open $::env(ECO_PATCHES)]
set lines [split [read $input] \n]
close $input

set gates {}
set pins {}
set touched {}
set lost {}
set used {}
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  set words [split $line]
  switch [lindex $words 0] {
    gate {
      lassign $words - name master
      dict set gates $name $master
    }
    connect {
      lassign $words - name pin
      if {![dict exists $gates $name]} { error "pin of unknown patch gate: $line" }
      set net [reference {*}[lrange $words 3 end]]
      if {[string match tie* $net]} {
        dict set pins "$name $pin" $net
        continue
      }
      dict set pins "$name $pin" [$net getName]
      dict set touched [$net getName] 1
      set master [[ord::get_db] findMaster [dict get $gates $name]]
      if {[[$master findMTerm $pin] getIoType] ne "OUTPUT"} { dict lappend patch_loads [$net getName] "$name $pin" }
    }
    endpoint {
      lassign $words - name pin
      set iterm [[find_instance $name] findITerm $pin]
      set old [$iterm getNet]
      lappend lost $old
      dict set touched [$old getName] 1
      set net [reference {*}[lrange $words 3 end]]
      if {[string match tie* $net]} {
        set index [nearest_cluster $clusters {*}[inst_centre [$iterm getInst]]]
        lassign [tie_net $block $index [string index $net end]] net taken
        if {$taken} { dict set used spare_${index}_tiehi sg13g2_tiehi }
      }
      reconnect $iterm $net
      dict set touched [$net getName] 1
    }
    default { error "unknown patch line: $line" }
  }
}
if {[dict size $gates] == 0} { error "the patch list holds no gate" }

# gates left without a load
# Each stays in place as a spare: its output is disconnected and its inputs go to the tie net
# of the nearest cluster. The output net goes, and its wiring with it. An output net with
# Via4 or Metal5 wiring stays on its driver instead, so that those masks hold: the route
# keeps its shapes there and cuts only the wiring below back to the driver.
set tied {}
set gone {}
set upper {}
while {[llength $lost] > 0} {
  set net [lindex $lost 0]
  set lost [lrange $lost 1 end]
  if {[$net isSpecial] || [loads $net] > 0} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} { continue }
  set busy 0
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isOutputSignal] && [loads $pin_net] > 0} { set busy 1 }
  }
  if {$busy} { continue }
  if {[string match spare_* [$driver getName]]} { error "spare [$driver getName] drives [$net getName]" }

  set index [nearest_cluster $clusters {*}[inst_centre $driver]]
  set low [$block findNet spare_${index}_low]
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} { continue }
    if {[$iterm isOutputSignal]} {
      if {[tcl::mathop::+ {*}[upper_shapes $pin_net]] > 0} {
        dict set touched [$pin_net getName] 1
        continue
      }
      reconnect $iterm NULL
      if {[$pin_net getITermCount] + [$pin_net getBTermCount] > 0} { error "[$pin_net getName] keeps pins after its driver went" }
      dict unset touched [$pin_net getName]
      if {[$pin_net getWire] ne "NULL"} {
        lappend gone [$pin_net getName]
        dict set upper [$pin_net getName] [upper_shapes $pin_net]
      }
      odb::dbNet_destroy $pin_net
    } elseif {[$iterm isInputSignal]} {
      reconnect $iterm $low
      dict set touched [$pin_net getName] 1
      lappend lost $pin_net
    }
  }
  dict set touched [$low getName] 1
  dict set tied [$driver getName] [[$driver getMaster] getName]
}

# fanout
# A start net that gains patch loads can end above the kit's fanout limit of 8. The patch
# loads then take the net through a cluster's sg13g2_buf_4, with start loads as well where the
# buffer itself would be a ninth load.
set index 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads $net] <= 8 || ![dict exists $patch_loads $name]} { continue }
  set moved [dict get $patch_loads $name]
  if {[llength $moved] > 8} { error "$name takes [llength $moved] patch loads, more than one buffer drives" }
  set buffer eco_buffer_$index
  set output [odb::dbNet_create $block eco_buffer_net_$index]
  dict set gates $buffer sg13g2_buf_4
  dict set pins "$buffer A" $name
  dict set pins "$buffer X" [$output getName]
  foreach load $moved { dict set pins $load [$output getName] }
  dict set patch_loads [$output getName] $moved
  dict set patch_loads $name [list "$buffer A"]
  set start_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend start_loads $iterm }
  }
  while {[loads $net] > 8} {
    if {[llength $start_loads] == 0 || [loads $output] >= 8} { error "$name stays above 8 loads behind $buffer" }
    reconnect [lindex $start_loads 0] $output
    set start_loads [lrange $start_loads 1 end]
  }
  dict set touched [$output getName] 1
  puts "$name: [loads $output] loads behind $buffer"
  incr index
}

# changed nets and their wiring on Via4 and Metal5
set nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "changed net $name is not in the database" }
  lappend nets $name
  dict set upper $name [upper_shapes $net]
}
set held5 {}
set via4 0
set metal5 0
foreach name [lsort [dict keys $upper]] {
  lassign [dict get $upper $name] net_via4 net_metal5
  if {$net_via4 + $net_metal5 == 0} continue
  lappend held5 $name
  incr via4 $net_via4
  incr metal5 $net_metal5
}

# change list
set changes [dict create patch {} pin {} tied {} used {} nets $nets gone [lsort $gone] held5 $held5]
foreach name [lsort -dictionary [dict keys $gates]] {
  dict lappend changes patch $name [dict get $gates $name]
}
foreach key [lsort -dictionary [dict keys $pins]] {
  dict lappend changes pin [list {*}$key [dict get $pins $key]]
}
dict for {name master} $tied { dict lappend changes tied $name $master }
dict for {name master} $used { dict lappend changes used $name $master }
write_changes $::env(ECO_REPORT) $changes

# summary
set types {}
dict for {name master} $gates { dict incr types $master }
set report [open $::env(ECO_SUMMARY) w]
puts $report "patch gates [dict size $gates]"
foreach master [lsort [dict keys $types]] { puts $report "  $master [dict get $types $master]" }
puts $report "gates tied off [dict size $tied]"
puts $report "nets to reroute [llength $nets]"
puts $report "routed nets gone [llength $gone]"
puts $report "nets with Via4 or Metal5 wiring [llength $held5], $via4 Via4 and $metal5 Metal5 shapes"
foreach name $held5 {
  lassign [dict get $upper $name] net_via4 net_metal5
  puts $report "  $name: $net_via4 Via4, $net_metal5 Metal5[expr {$name in $gone ? ", routed net gone" : ""}]"
}
close $report
puts "netlist change: [dict size $gates] patch gates, [dict size $tied] gates tied off, [llength $nets] nets to reroute,\
  [llength $gone] routed nets gone, [llength $held5] with Via4 or Metal5 wiring ($via4 Via4, $metal5 Metal5 shapes)"

write_db $::env(STAGE_DB)
