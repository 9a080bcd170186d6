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

set blocks [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      dict set blocks [$master getName] 1
    }
  }
}

# Sinks are found by walking a clock network from its port: through every cell that has a
# combinational arc from the pin reached, and stopping at pins that clock a register, latch
# or macro. Every pin reached keeps the tree cell that drives it, so that the cells that
# serve a sink are found by walking back from the sinks. Sinks and their arrivals are
# written for the measured clock only.
proc walk {port_pin clock measured} {
  global result blocks
  set port_vertex [lindex [$port_pin vertices] 0]
  set queue [list $port_vertex]
  set visited [dict create]
  set driver [dict create [get_full_name $port_pin] ""]
  set cells [dict create]
  set feeders [dict create]
  set sink_drivers {}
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
    set from [dict get $driver [get_full_name $pin]]
    if {$vertex ne $port_vertex && [get_property $pin direction] eq "input"} {
      if {[lsearch -exact $roles "combinational"] >= 0} {
        set cell [get_full_name [$pin instance]]
        dict set cells $cell [get_name [[$pin instance] cell]]
        dict lappend feeders $cell $from
        set from $cell
      } elseif {[lsearch -exact $roles "Reg Clk to Q"] >= 0 || [lsearch -exact $roles "Latch En to Q"] >= 0} {
        lappend sink_drivers $from
        if {$measured} {
          set cell [get_name [[$pin instance] cell]]
          lassign [arrivals $vertex $clock] late early
          puts $result "sink [get_full_name $pin] $cell [dict exists $blocks $cell] $late $early"
        }
      } elseif {$measured && [string match sg13g2_antenna* [get_name [[$pin instance] cell]]]} {
        puts $result "diode [get_full_name $pin]"
      } elseif {$measured} {
        puts $result "other [get_full_name $pin]"
      }
    }
    foreach to $next {
      set key [get_full_name [$to pin]]
      if {![dict exists $visited $key]} {
        dict set visited $key 1
        dict set driver $key $from
        lappend queue $to
      }
    }
  }

  # tree cells without a sink
  set serving [dict create]
  set stack $sink_drivers
  while {[llength $stack] > 0} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$cell eq "" || [dict exists $serving $cell]} continue
    dict set serving $cell 1
    lappend stack {*}[dict get $feeders $cell]
  }
  puts $result "tree_cells $clock [dict size $cells]"
  dict for {cell master} $cells {
    if {![dict exists $serving $cell]} {
      puts $result "no_sink $clock $cell $master"
    }
  }
}

sta::find_timing_cmd 1
set port_pin [sta::get_port_pin_error port [get_ports $clock_name]]
lassign [arrivals [lindex [$port_pin vertices] 0] $clock_name] port_late port_early
puts $result "port $port_late $port_early"
walk $port_pin $clock_name 1

# The other clocks' trees are walked for their cells without a sink.
foreach clock [all_clocks] {
  if {[get_name $clock] eq $clock_name} continue
  foreach source [get_property $clock sources] {
    walk $source [get_name $clock] 0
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
