read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]

# The database escapes the hierarchy separator and bus brackets of synthesized names.
proc find_instance {name} {
  set instance [$::block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$instance eq "NULL"} { set instance [$::block findInst $name] }
  if {$instance eq "NULL"} { error "no instance $name in the start database" }
  return $instance
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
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

set new_nets {}
proc reference {kind args} {
  switch $kind {
    pin { return [[[find_instance [lindex $args 0]] findITerm [lindex $args 1]] getNet] }
    port { return [port_net [lindex $args 0]] }
    new {
      set name [lindex $args 0]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::new_nets $name
      }
      return $net
    }
  }
  error "unknown net reference $kind $args"
}

# change list
set changes [open $::env(ECO_CHANGES)]
set lines [split [read $changes] \n]
close $changes

set added {}
set touched {}
set lost {}
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  set words [split $line]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} { error "no master $master_name" }
      odb::dbInst_create $block $master $name
      lappend added "$name $master_name"
    }
    connect {
      lassign $words - name pin
      set net [reference {*}[lrange $words 3 end]]
      [[$block findInst $name] findITerm $pin] connect $net
      dict set touched [$net getName] 1
    }
    endpoint {
      lassign $words - name pin
      set iterm [[find_instance $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      lappend lost $old
      dict set touched [$old getName] 1
      set net [reference {*}[lrange $words 3 end]]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    default { error "unknown change: $line" }
  }
}
if {[llength $added] == 0} { error "the change list adds no cell" }

# clock buffers whose output net has no sink
# The routed nets that go with removed cells are listed apart, because their wires go too.
set removed {}
set gone {}
foreach instance [$block getInsts] {
  if {![string match "sg13g2_buf_*" [[$instance getMaster] getName]]} { continue }
  set output [[$instance findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [loads $output] > 0} { continue }
  set input [[$instance findITerm A] getNet]
  lappend lost $input
  dict set touched [$input getName] 1
  lappend removed "[$instance getName] [[$instance getMaster] getName]"
  if {[$output getWire] ne "NULL"} { lappend gone [$output getName] }
  odb::dbInst_destroy $instance
  odb::dbNet_destroy $output
}

# sweep the gates that no longer drive anything
while {[llength $lost] > 0} {
  set net [lindex $lost 0]
  set lost [lrange $lost 1 end]
  if {[$net isSpecial] || [loads $net] > 0} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} { continue }
  set inputs {}
  set busy 0
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} { continue }
    if {[$iterm isOutputSignal] && [loads $pin_net] > 0} { set busy 1 }
    if {[$iterm isInputSignal]} { lappend inputs $pin_net }
  }
  if {$busy} { continue }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  dict unset touched [$net getName]
  if {[$net getWire] ne "NULL"} { lappend gone [$net getName] }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched [$input getName] 1
    lappend lost $input
  }
}

# fanout
# A start net that feeds new gates can end above the kit's fanout limit of 8. The new gates
# then take that net through a buffer of their own.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set index 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads $net] <= 8} { continue }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "eco_*" [[$iterm getInst] getName]]} { lappend new_loads $iterm }
  }
  if {[llength $new_loads] == 0} { continue }
  set buffer [odb::dbInst_create $block $buffer_master eco_buffer_$index]
  set output [odb::dbNet_create $block eco_buffer_net_$index]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lappend added "eco_buffer_$index sg13g2_buf_1"
  dict set touched eco_buffer_net_$index 1
  puts "$name: [llength $new_loads] new loads behind eco_buffer_$index"
  incr index
}

# inputs of removed gates that are gone themselves
set nets {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} { lappend nets $name }
}

set report [open $::env(ECO_REPORT) w]
foreach line $added { puts $report "added $line" }
foreach line $removed { puts $report "removed $line" }
foreach name [lsort $nets] { puts $report "net $name" }
foreach name [lsort $gone] { puts $report "gone $name" }
close $report
puts "netlist change: [llength $added] cells added, [llength $removed] removed, [llength $nets] nets changed, [llength $gone] routed nets gone"

write_db $::env(STAGE_DB)
