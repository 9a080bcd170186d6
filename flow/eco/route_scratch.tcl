source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] .. held_shapes.tcl]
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
set held 0
set patches 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  if {[$net getWire] ne "NULL"} { incr patches [hold_wire $net] }
  $net setSpecial
  incr held
}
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
