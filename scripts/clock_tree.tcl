set corner $::env(CLOCK_CORNER)
set clock_name $::env(CLOCK_NAME)
set result [open $::env(CLOCK_RESULT) w]

# one corner a session
define_corners $corner
foreach file $::env(CLOCK_LIBERTY) {
  read_liberty $file
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
set block [ord::get_db_block]

# The tree's own delays are wanted, so the derates of the SDC are taken off.
unset_timing_derate

# parasitics
set spef $::env(CLOCK_SPEF)
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  puts $result "parasitics SPEF $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_RCX_RULES)
  set extracted [file join [file dirname $::env(CLOCK_RESULT)] $corner.spef]
  write_spef $extracted
  read_spef $extracted
  puts $result "parasitics extracted here by OpenRCX from the routed database, no SPEF given"
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  puts $result "parasitics estimated from placement, no SPEF given and no routing in the database"
}

# A built tree drives the port's net with a few buffers. With more loads than the
# kit's fanout limit on it the clock is still ideal.
set port_net [[$block findBTerm $clock_name] getNet]
set root_loads 0
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr root_loads
  }
}
puts $result "root_loads $root_loads"
if {$root_loads > $::env(CLOCK_FANOUT_LIMIT)} {
  puts $result "clocks ideal"
  if {!$::env(CLOCK_IDEAL_ALLOWED)} {
    close $result
    exit
  }
} else {
  set_propagated_clock [all_clocks]
  puts $result "clocks propagated"
}

# late and early arrival of the rising source edge, in ns
proc arrivals {vertex clock_name} {
  set late ""
  set early ""
  foreach side {max min} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
        if {$clock ne $clock_name} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$side eq "max" && ($late eq "" || $time > $late)} { set late $time }
        if {$side eq "min" && ($early eq "" || $time < $early)} { set early $time }
      }
      $paths finish
    }
  }
  return [list $late $early]
}

# Sinks are found by walking the clock network from the port: through every cell that
# has a combinational arc from the pin reached, and stopping at pins that clock a register,
# latch or macro.
sta::find_timing_cmd 1
set port_pin [sta::get_port_pin_error port [get_ports $clock_name]]
set port_vertex [lindex [$port_pin vertices] 0]
lassign [arrivals $port_vertex $clock_name] port_late port_early
puts $result "port $port_late $port_early"

set blocks [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      dict set blocks [$master getName] 1
    }
  }
}

set queue [list $port_vertex]
set visited [dict create]
while {[llength $queue] > 0} {
  set vertex [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set edges [$vertex out_edge_iterator]
  set roles {}
  set next {}
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    lappend roles $role
    if {$role eq "wire" || $role eq "combinational"} {
      lappend next [$edge to]
    }
  }
  $edges finish
  set pin [$vertex pin]
  if {$vertex ne $port_vertex && [get_property $pin direction] eq "input"
      && [lsearch -exact $roles "combinational"] < 0} {
    if {[lsearch -exact $roles "Reg Clk to Q"] >= 0 || [lsearch -exact $roles "Latch En to Q"] >= 0} {
      set cell [get_name [[$pin instance] cell]]
      lassign [arrivals $vertex $clock_name] late early
      puts $result "sink [get_full_name $pin] $cell [dict exists $blocks $cell] $late $early"
    } else {
      puts $result "other [get_full_name $pin]"
    }
  }
  foreach to $next {
    set key [get_full_name [$to pin]]
    if {![dict exists $visited $key]} {
      dict set visited $key 1
      lappend queue $to
    }
  }
}

# every macro clock pin but the BIST clocks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match *CLK $name] && ![string match *BIST_CLK $name]} {
      puts $result "macro_clock_pin [$inst getName]/$name"
    }
  }
}
puts $result "done"
close $result
