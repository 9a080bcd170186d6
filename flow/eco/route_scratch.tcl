source [file join [file dirname [info script]] wires.tcl]
set scratch $::env(ECO_SCRATCH)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $scratch/2_place.def
set block [ord::get_db_block]

set input [open $scratch/nets.txt]
set names [split [string trim [read $input]] \n]
close $input
set routed {}
foreach name $names { dict set routed $name 1 }

# every other net held
# Its wire becomes special wiring, shape for shape, so that the routers see it as a fixed
# obstacle and never rip it up. The detailed router reads a special rectangle as a path
# along its longer side and extends both ends by half its width, so each rectangle is
# shortened by that much here. Without that, the router saw wire ends 0.1 um longer than
# they are and left spacing markers beside them that no change of route could clear.
proc held_box {swire layer x1 y1 x2 y2} {
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  if {$x2 - $x1 > $width} {
    incr x1 [expr {$width / 2}]
    incr x2 [expr {-$width / 2}]
  } elseif {$y2 - $y1 > $width} {
    incr y1 [expr {$width / 2}]
    incr y2 [expr {-$width / 2}]
  }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $routed [$net getName]]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
          held_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}

# patches
# The path iterator leaves out a wire's RECT patches (the router's minimum-area fixes), so
# they are read from the DEF and held as well.
set tech [[ord::get_db] getTech]
set patches 0
set input [open $scratch/2_place.def]
while {[gets $input line] >= 0 && ![string match "NETS *" $line]} {}
set name ""
while {[gets $input line] >= 0 && ![string match "END NETS*" $line]} {
  if {[regexp {^\s*- (\S+)} $line -> name]} continue
  if {![regexp {(\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx1 dy1 dx2 dy2]} continue
  if {[dict exists $routed $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "DEF net $name is not in the scratch database" }
  set swire [lindex [$net getSWires] 0]
  if {$swire eq ""} { error "held net $name has a patch and no wire" }
  held_box $swire [$tech findLayer $layer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
  incr patches
}
close $input
puts "patches held: $patches"
puts "nets held as special wiring: $held"
puts "nets to route: [llength $names]"

# clocks
# The global router keeps a clock net that reaches no flop on Metal4 and Metal5, as in the
# start, only if the timer knows the clock. The period does not matter here.
foreach file $::env(SLOW_LIB_FILES) { read_liberty $file }
foreach port {clk ring_clk} { create_clock -name $port -period 10 [get_ports $port] }

# global route
# Jumpers are put in on the global route already, since they keep the antenna repair inside
# the changed nets. A diode would be a new cell that the netlist change does not list.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -verbose
repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 30

# detailed route
# Every neighbour is fixed, so the router gets more access points a pin than its default
# three; one pin beside a held wire stayed in violation with three. A violation that is
# left after 16 rounds stays, since every neighbour is fixed.
set arguments [list -droute_end_iter 16 -min_access_points 8 -output_drc $scratch/route_drc.rpt -verbose 1]
detailed_route {*}$arguments
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $scratch/antennas.txt]
set round 0
while {$antennas > 0 && $round < 3} {
  incr round
  puts "antenna round $round: $antennas nets"
  repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 30
  detailed_route {*}$arguments
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $scratch/antennas.txt]
}
puts "router violations: $violations"
puts "antenna violations: $antennas"
write_wires $block $names $scratch/wires.txt
if {$violations > 0} { error "the route of the changed nets has $violations violations; see $scratch/route_drc.rpt" }
if {$antennas > 0} { error "$antennas changed nets break the antenna rule; see $scratch/antennas.txt" }
