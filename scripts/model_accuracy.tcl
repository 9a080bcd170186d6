set side $::env(MODEL_SIDE)
set top $::env(MODEL_TOP)
set load $::env(MODEL_LOAD)
set result [open $::env(MODEL_RESULT) w]

proc emit {args} {
  puts $::result [join $args " "]
}

proc edge_name {mark} {
  return [dict get {^ rise v fall rise rise fall fall} $mark]
}

# report_clock_latency is copied line by line and read by the checker
proc emit_latency {clock port options} {
  emit latency [get_name $clock] $port
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 6 {*}$options
  foreach line [split [sta::redirect_string_end] "\n"] {
    emit "| $line"
  }
  emit latency_end
}

foreach file $::env(MODEL_LIBERTY) {
  read_liberty $file
}

if {$side eq "model"} {
  read_liberty $::env(MODEL_VIEW)
  read_verilog $::env(MODEL_WRAPPER)
  link_design model_top

  # input transition as the models are written at
  source [file join [file dirname [info script]] .. flow views input_transition.tcl]
  lassign [input_transition] slew_rise slew_fall
  emit slew $slew_rise $slew_fall
  emit input_driver $input_driver $input_load
  set_input_transition -rise $slew_rise [all_inputs]
  set_input_transition -fall $slew_fall [all_inputs]
  set_load $load [all_outputs]

  foreach pin [get_pins u_model/*] {
    emit model_port [string range [get_full_name $pin] [string length u_model/] end] [get_property $pin direction]
  }

  set cell [lindex [get_lib_cells */$top] 0]
  set tree_ports {}

  # clear arcs get a delay only while the timer follows paths through reset pins
  set sta_preset_clear_arcs_enabled 1
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set to [get_name [$arc_set to]]
    if {[$arc_set from] eq "NULL"} {
      if {[string match "* clock tree path" $role]} {
        lappend tree_ports $to
      } else {
        emit unhandled $to "-" [string map {" " _} $role]
      }
      continue
    }
    set from [get_name [$arc_set from]]
    switch -- $role {
      setup - recovery { set kind setup; set side_index end }
      hold - removal { set kind hold; set side_index 0 }
      "Reg Clk to Q" { set kind clock_to_output; set side_index end }
      "Reg Set/Clr" { set kind clear; set side_index end }
      combinational { set kind input_to_output; set side_index end }
      width {
        foreach arc [$arc_set timing_arcs] {
          emit width $to [$arc from_edge_name]
        }
        continue
      }
      default {
        emit unhandled $to $from [string map {" " _} $role]
        continue
      }
    }

    # the graph edge of this arc set, found by its arcs
    set arcs [$arc_set timing_arcs]
    set found ""
    foreach edge [get_timing_edges -from [get_pins u_model/$from] -to [get_pins u_model/$to]] {
      if {[$edge timing_arcs] eq $arcs} { set found $edge }
    }
    if {$found eq ""} {
      emit unhandled $to $from no_graph_edge
      continue
    }
    foreach arc $arcs {
      set value [lindex [lsort -real [$found arc_delays $arc]] $side_index]
      emit arc $kind $to $from [$arc from_edge_name] [$arc to_edge_name] [format %.9e $value]
    }
  }

  # insertion arcs, through a clock on each port that has them
  foreach port [lsort -unique $tree_ports] {
    create_clock -name $port -period 10 [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  foreach port [lsort -unique $tree_ports] {
    emit_latency [get_clocks $port] $port -include_internal_latency
  }
  emit done
  close $result
  exit
}

# the routed block, flat, with the SDC as written but without its derates
read_verilog $::env(MODEL_NETLIST)
link_design $top
set ::clock_tree_built 1

# A driving cell would take precedence over the input slew set below, so the SDC's are left out.
rename ::set_driving_cell ""
proc ::set_driving_cell {args} {
  emit driver_left_out
}
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# A port that the SDC holds constant but the model times is timed here as the model was
# written, with the timer's default arrival at its pin where the SDC gives it no input delay.
set sta_input_port_default_clock 1
foreach name $::env(MODEL_TIMED_PORTS) {
  set port [get_ports $name]
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value eq "0" || $value eq "1"} {
    unset_case_analysis $port
    emit freed $name $value
  }
}

# Liberty from write_timing_model carries no derate (it is the same with the SDC's derates
# taken off), so the block is timed without them too.
unset_timing_derate
set slew_rise $::env(MODEL_SLEW_RISE)
set slew_fall $::env(MODEL_SLEW_FALL)
set_input_transition -rise $slew_rise [all_inputs]
set_input_transition -fall $slew_fall [all_inputs]
set_load $load [all_outputs]

# A load set after the SPEF is timed wrongly until the SPEF is read again, so it is read last.
read_spef $::env(MODEL_SPEF)
sta::worst_slack_cmd max
emit slew $slew_rise $slew_fall

# input to output: the latest arrival at the output from the input's port
set through_worst {}
proc through {path_end name transition kind} {
  set path [$path_end path]
  set value [expr {[$path arrival] - [[$path start_path] arrival]}]
  set key [list $kind [get_full_name [$path_end pin]] $name $transition [edge_name [$path_end end_transition]]]
  if {![dict exists $::through_worst $key] || $value > [dict get $::through_worst $key]} {
    dict set ::through_worst $key $value
  }
}

# clocks: port, and the port's arrival of each edge
set clock_port {}
set port_arrival {}
foreach clock [all_clocks] {
  set sources [$clock sources]
  if {[llength $sources] != 1} {
    emit unhandled [get_name $clock] "-" clock_sources_[llength $sources]
    continue
  }
  set pin [lindex $sources 0]
  dict set clock_port [get_name $clock] [get_full_name $pin]
  emit clock_port [get_full_name $pin] [get_name $clock]
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
        dict set port_arrival $name [edge_name $mark] [$path arrival]
      }
    }
    $paths finish
  }
}

set resets {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    foreach side {max min} {
      foreach property [list slew_${side}_rise slew_${side}_fall] target [list $slew_rise $slew_fall] {
        set slew [get_property $port $property]
        if {abs($slew - $target) > 1e-4} {
          emit slew_mismatch $name $property $slew $target
        }
      }
    }
    if {[sta::is_clock_src $pin]} continue
    set value [sta::pin_case_logic_value $pin]
    if {$value eq "0" || $value eq "1"} {
      emit constant $name $value
      continue
    }

    # setup and hold as write_timing_model defines them, from the pins: data delay from
    # the port less the capture clock's delay from its port, plus the register's margin
    # for setup, and the negative of the first two plus the margin for hold
    foreach transition {rise fall} {
      foreach side {max min} {
        set worst {}
        foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side \
                            -group_path_count 100000 -endpoint_path_count 4] {
          if {[$path_end check_role] in {recovery removal}} {
            dict set resets $name $port
          }
          if {[[$path_end pin] is_top_level_port]} {
            if {$side eq "max"} {
              through $path_end $name $transition input_to_output
            }
            continue
          }
          set clock_path [$path_end target_clk_path]
          if {[$path_end target_clk_edge] eq "NULL" || $clock_path eq "NULL"} continue
          set data_path [$path_end path]
          set data [expr {[$data_path arrival] - [[$data_path start_path] arrival]}]
          set clock [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
          set margin [$path_end margin]
          set value [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
          set clock_edge [$path_end target_clk_edge]
          set key [list [dict get $clock_port [get_name [$clock_edge clock]]] [edge_name [$clock_edge transition]]]
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        dict for {key value} $worst {
          emit arc $kind $name {*}$key $transition [format %.9e $value]
        }
      }
    }
  } elseif {$direction eq "output"} {

    # clock to output: the latest arrival of each launching edge, from the clock's port
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      set worst {}
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock mark]} continue
        if {![dict exists $clock_port $clock]} continue
        set edge [edge_name $mark]
        set value [expr {[$path arrival] - [dict get $port_arrival $clock $edge]}]
        set key [list [dict get $clock_port $clock] $edge]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      $paths finish
      dict for {key value} $worst {
        emit arc clock_to_output $name {*}$key $transition [format %.9e $value]
      }
    }
  } else {
    emit unhandled $name "-" direction_$direction
  }
}

# insertion: the tree from the clock's port to every register and macro clock pin
foreach clock [all_clocks] {
  if {[dict exists $clock_port [get_name $clock]]} {
    emit_latency $clock [dict get $clock_port [get_name $clock]] {}
  }
}

# asynchronous assertion of each reset at the outputs that it clears
# Paths through reset pins are followed only here, because the timer would otherwise also
# carry clock-launched paths through them into the clock to output arcs.
set sta_preset_clear_arcs_enabled 1
dict for {name port} $resets {
  emit reset $name
  foreach transition {rise fall} {
    foreach path_end [find_timing_paths -${transition}_from $port -to [all_outputs] -path_delay max \
                        -unconstrained -group_path_count 100000 -endpoint_path_count 4] {
      through $path_end $name $transition clear
    }
  }
}
set sta_preset_clear_arcs_enabled 0
dict for {key value} $through_worst {
  emit arc {*}$key [format %.9e $value]
}
emit done
close $result
