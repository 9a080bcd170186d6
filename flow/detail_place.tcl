source [file join [file dirname [info script]] load.tcl]
load_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ties and port buffers
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
buffer_ports

# memory inputs driven from afar
# A macro input has a gate of only 0.2 um2 and up to 17 um2 of the macro's own metal behind
# it, which the router's antenna check does not count. Release 1.3's stage 1 A_ADDR[3], 210 um
# from its driver, read 186 there and 200.5 against 200 in the kit's deck without the drivers'
# diffusion credit. So every data, address and control input whose net spans over 60 um gets
# a buffer beside the pin. Its net to the pin is dont_touch. The buffer is not, because hold
# repair stops (RSZ-3009) at a driver whose only loads are dont_touch.
proc macro_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[string match *_CLK [get_property $pin lib_pin_name]]} continue
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} { error "no macro input pins found" }
  return $pins
}

# half perimeter of the box around every pin of the net
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
    lappend xs $x
    lappend ys $y
  }
  if {[llength [$net getBTerms]] > 0} { error "[$net getName] reaches a port" }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set pin_buffers 0
foreach pin [macro_input_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[$net isDoNotTouch] || [tied $net] || [net_span $net] <= [ord::microns_to_dbu 60]} continue
  set macro [$iterm getInst]
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found x y
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set buffer_y [expr {[$box yMin] - $halo - [$buffer_master getHeight]}]
  } else {
    set buffer_y [expr {[$box yMax] + $halo}]
  }
  set location [list [ord::dbu_to_microns [expr {$x - [$buffer_master getWidth] / 2}]] [ord::dbu_to_microns $buffer_y]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
    -buffer_name macro_pin_buffer_ -net_name macro_pin_
  [$iterm getNet] setDoNotTouch 1
  incr pin_buffers
}
puts "macro inputs buffered at the pin: $pin_buffers"

# electrical repair
estimate_parasitics -placement
repair_design -match_cell_footprint

# setup repair; hold waits for the clock tree
repair_timing -setup -match_cell_footprint -skip_last_gasp
global_connect

# legal placement
detailed_placement
mirror_cells
check_placement -verbose

# widest macro input net
# At 80 um a macro input stays under a ratio of 175 even where its whole wire and the
# macro's own metal are joined ahead of the driver.
set widest 0
foreach pin [macro_input_pins] {
  set span [net_span [[sta::sta_to_db_pin $pin] getNet]]
  if {$span > $widest} {
    set widest $span
    set widest_pin [get_full_name $pin]
  }
}
puts [format "widest macro input net: %.1f um at %s" [ord::dbu_to_microns $widest] $widest_pin]
if {$widest > [ord::microns_to_dbu 80]} { error "a macro input net spans more than 80 um" }

check_constraints
write_db $::env(STAGE_DB)
