source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
load_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# regions
# The east region is the strip beyond the longer macro row. West of it, the column under
# the first north macro splits into north-west and south-west halves at the core's middle,
# and the rest of the middle band is the centre region.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set rows_end 0
set north_row {}
foreach inst $macros {
  set box [$inst getBBox]
  set rows_end [expr {max($rows_end, [$box xMax] + $halo)}]
  if {[$box yMax] == [$core yMax]} { lappend north_row [list [$box xMin] [$box xMax]] }
}
set west_end [expr {[lindex [lsort -integer -index 0 $north_row] 0 1] + $halo}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
puts [format "regions: west column to x %.2f, east strip from x %.2f, middle at y %.2f" \
  [ord::dbu_to_microns $west_end] [ord::dbu_to_microns $rows_end] [ord::dbu_to_microns $centre_y]]

proc region_of {x y} {
  global west_end rows_end centre_y
  if {$x >= $rows_end} { return east }
  if {$x >= $west_end} { return centre }
  if {$y >= $centre_y} { return north_west }
  return south_west
}
set regions {north_west south_west centre east}

# sinks of clk
# Flops and clock gates go to the tap of their region. The macro clock pins are taken off
# until the leaves exist, because the tree builder would give the macros a tree of their own.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  } else {
    dict lappend sinks [region_of $x $y] $iterm
  }
}
foreach region $regions {
  if {![dict exists $sinks $region]} { error "no clk sinks in the $region region" }
  set sum_x 0
  set sum_y 0
  foreach iterm [dict get $sinks $region] {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [dict get $sinks $region]]
  dict set taps $region [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "%-10s %5d sinks, tap at %.1f %.1f" $region $count \
    [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

# buffer placement
# Each tree buffer goes on the nearest free site of a row and is fixed there. Detailed
# placement moves the logic out of its way later.
set tree_buffers {}
proc place_buffer {name master x y} {
  global block tree_buffers
  set width [$master getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_x [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
    set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($row_x + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $row_x] }
  }
  lassign $best distance row row_x
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  foreach other $tree_buffers {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    if {$row_x < [$other_box xMax] && [$other_box xMin] < $row_x + $width} {
      set row_x [expr {[$other_box xMax] + $site}]
    }
  }
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setOrient [$row getOrient]
  $inst setLocation $row_x [$box yMin]
  $inst setPlacementStatus FIRM
  lappend tree_buffers $inst
  return $inst
}

# a chain of buffers along an L from one point to another, horizontal leg first
proc buffer_chain {prefix master input_net from to count} {
  global block
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set net $input_net
  set nets {}
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / double($count)}]
    if {$distance <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - abs($x1 - $x0))}]
    }
    set inst [place_buffer "${prefix}_$index" $master [expr {round($x)}] [expr {round($y)}]]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_$index"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend nets $net
  }
  return $nets
}

set tree_master [[ord::get_db] findMaster sg13g2_buf_16]
set segment [ord::microns_to_dbu 600]

# trunk
# clk enters at the middle of the east edge. The trunk runs west from the pin to the
# middle of the core, where the last trunk buffer drives the four branches.
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_start [list [expr {[$core xMax] - [$tree_master getWidth]}] $pin_y]
set trunk_end [list $centre_x $centre_y]
set trunk_length [expr {abs([lindex $trunk_start 0] - $centre_x) + abs($pin_y - $centre_y)}]
set trunk_count [expr {int(ceil(double($trunk_length) / $segment)) + 1}]
set root [place_buffer clock_trunk_0 $tree_master {*}$trunk_start]
foreach iterm [$clock_net getITerms] { $iterm disconnect }
[$root findITerm A] connect $clock_net
set root_net [odb::dbNet_create $block clock_trunk_0]
$root_net setSigType CLOCK
[$root findITerm X] connect $root_net
set trunk_nets [concat [list $root_net] [buffer_chain clock_trunk $tree_master $root_net $trunk_start $trunk_end [expr {$trunk_count - 1}]]]
set centre_net [lindex $trunk_nets end]

# H-tree
# Every branch has the same number of buffers, set by the longest branch, so the four taps
# are reached through equal stages. The shorter branches only have shorter wires between them.
set longest 0
foreach region $regions {
  lassign [dict get $taps $region] x y
  set longest [expr {max($longest, abs($x - $centre_x) + abs($y - $centre_y))}]
}
set branch_count [expr {max(2, int(ceil(double($longest) / $segment)))}]
set branch_nets {}
foreach region $regions {
  set nets [buffer_chain clock_$region $tree_master $centre_net $trunk_end [dict get $taps $region] $branch_count]
  lappend branch_nets {*}[lrange $nets 0 end-1]
  set tap_net [lindex $nets end]
  dict set tap_nets $region $tap_net
  foreach iterm [dict get $sinks $region] { $iterm connect $tap_net }
}
puts "trunk of $trunk_count buffers, branches of $branch_count buffers"

# double width and spacing on the trunk and branches
create_ndr -name clock_double -width *2 -spacing *2
foreach net [concat $trunk_nets $branch_nets] {
  $net setNonDefaultRule [$block findNonDefaultRule clock_double]
}

# gated clocks
# A gate over more than eight flops gets a tree of its own. One over eight or fewer is left
# to the step after the tree builder, which would give it two levels.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 9} { lappend gated_nets $net }
}

# leaves
set clock_nets [concat [dict values $tap_nets] [list [[$block findBTerm ring_clk] getNet]] $gated_nets]
clock_tree_synthesis -clk_nets [join [lmap net $clock_nets {$net getName}] " "] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -apply_ndr none -repair_clock_nets

# stray leaves
# The tree builder now and then puts a far sink into a leaf cluster (the ring reset
# synchronizer, 900 um from its leaf buffer). Sinks over 400 um from their leaf buffer get
# a buffer amid each group of them.
set drive_master [[ord::get_db] findMaster sg13g2_buf_8]
set reach [ord::microns_to_dbu 400]
set group_size [ord::microns_to_dbu 100]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_size} {
        lset groups $index [concat [lindex $groups $index] [list [list $iterm $x $y]]]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend groups [list [list $iterm $x $y]] }
  }
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group])}]
    set stray [place_buffer "[$net getName]_stray_$index" $drive_master $x $y]
    set stray_net [odb::dbNet_create $block "[$net getName]_stray_$index"]
    $stray_net setSigType CLOCK
    [$stray findITerm A] connect $net
    [$stray findITerm X] connect $stray_net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $stray_net
    }
    puts "[$net getName]: [llength $group] far sinks on a buffer of their own"
    incr index
  }
}

# the clock gate right above a net, or none
proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# small gated clocks
# A gate over eight or fewer flops gets one buffer amid them, because the gate cell alone
# gives its flops too slow an edge (0.154 ns at the typical corner).
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || $net in $gated_nets} continue
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $loads] == 0} continue
  set drive [place_buffer "[$inst getName]_drive" $drive_master [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set driven [odb::dbNet_create $block "[$inst getName]_drive"]
  $driven setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$drive findITerm A] connect $net
  [$drive findITerm X] connect $driven
}

# macro clocks
# Each macro gets a buffer at its clock pins, fed from two levels above the leaf buffer
# nearest to them, so the macro is clocked one buffer ahead of the flops around it and the
# read data leave it early enough for the capture flops at its pins. The nets near the
# leaves are full at eight loads, so the feed goes further up only where a net has room.
set leaf_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set clocked 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { set clocked 1; break }
  }
  if {$clocked && [clock_source $output] eq "clk" && [gate_above $output] eq ""} { lappend leaf_buffers $inst }
}
set fanout_limit 8
set by_macro {}
foreach iterm $macro_pins { dict lappend by_macro [$iterm getInst] $iterm }
dict for {macro pins} $by_macro {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set best ""
  foreach inst $leaf_buffers {
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  set net [[[lindex $best 1] findITerm A] getNet]
  set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  while {[llength [$net getITerms]] > $fanout_limit} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set feed [place_buffer "[$macro getName]_clock" $drive_master $x $y]
  set feed_net [odb::dbNet_create $block "[$macro getName]_clock"]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $net
  [$feed findITerm X] connect $feed_net
  foreach iterm $pins { $iterm connect $feed_net }
  puts [format "%s clocked from %s, %.0f um from the nearest leaf buffer" [$macro getName] [$net getName] [ord::dbu_to_microns [lindex $best 0]]]
}

# legal placement
detailed_placement
check_placement -verbose

# arrivals with the tree's wires
# Clock nets get wire parasitics only once the clocks are propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "no clock arrives at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}

# buffer stage delay at the tap of a region
proc tap_stage {region} {
  global tap_nets
  set driver [[dict get $tap_nets $region] getFirstOutput]
  return [expr {[pin_arrival $driver] - [pin_arrival [[$driver getInst] findITerm A]]}]
}

# mean flop arrival of clk under each tap, without and with gates, and under each gate
proc flop_means {} {
  sta::worst_slack_cmd max
  set groups {}
  foreach row [sink_arrivals] {
    lassign $row name pin clock tap arrival
    set inst [[ord::get_db_block] findInst $name]
    if {$clock ne "clk" || [[$inst getMaster] isBlock]} continue
    set gate [gate_above [[$inst findITerm CLK] getNet]]
    dict lappend groups "tap $tap" $arrival
    if {$gate eq ""} {
      dict lappend groups "free $tap" $arrival
    } else {
      dict lappend groups [list gate $gate] $arrival
      if {[[$gate findITerm GCLK] getNet] ni $::gated_nets} { dict lappend groups "small $tap" $arrival }
    }
  }
  return [dict map {group values} $groups { mean $values }]
}

# buffers ahead of a tree buffer or a clock gate, placed beside it
proc delay_ahead {inst count {pin A}} {
  global block tree_master
  lassign [$inst getLocation] x y
  for {set index 1} {$index <= $count} {incr index} {
    set input [[$inst findITerm $pin] getNet]
    set delay [place_buffer "[$inst getName]_delay_$index" $tree_master [expr {$x - $index * 2 * [$tree_master getWidth]}] $y]
    [$inst findITerm $pin] disconnect
    [$delay findITerm A] connect $input
    set net [odb::dbNet_create $block "[$inst getName]_delay_${index}_net"]
    $net setSigType CLOCK
    [$delay findITerm X] connect $net
    [$inst findITerm $pin] connect $net
  }
}

# whether a clock gate hangs below a net
proc gate_below {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_slgcp* [$master getName]]} { return 1 }
      if {![string match sg13g2_buf_* [$master getName]]} continue
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  return 0
}

# register trees
# Below a small gate the flops sit two stages after the leaves of the gates' tree, one more
# than below a leaf buffer. Where a region has such gates, its register tree gets buffers at
# its root to match.
set means [flop_means]
foreach region $regions {
  if {![dict exists $means "small $region"]} continue
  set stage [tap_stage $region]
  set count [expr {int(round(([dict get $means "small $region"] - [dict get $means "free $region"]) / $stage))}]
  if {$count <= 0} continue
  foreach iterm [[dict get $tap_nets $region] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [[$inst findITerm X] getNet]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL" || [gate_below $output]} continue
    delay_ahead $inst $count
    puts "[$inst getName]: $count buffers ahead of the $region register tree"
  }
}
detailed_placement
estimate_parasitics -placement

# clock gates
# The tree builder hangs every gate at the depth of the flops and does not count the tree
# below it, so a gate over a few hundred flops clocks them up to 0.9 ns late. Each gate that
# is late by more than a buffer's delay is fed by a buffer of its own from the net above it
# whose arrival makes up the difference, provided that net has room for one more load and
# that the gate then misses by less than before. The buffer sits at the gate, so the long
# wire is driven by a tree buffer and the gate's clock pin keeps a sharp edge.
set means [flop_means]
set lifted 0
dict for {group late_mean} $means {
  lassign $group kind gate
  if {$kind ne "gate"} continue
  set clock_pin [$gate findITerm CLK]
  lassign [clock_path [$clock_pin getNet]] clock tap
  set late [expr {$late_mean - [dict get $means "free $tap"]}]
  if {$late < 0.1} continue
  set stage [tap_stage $tap]
  set wanted [expr {[pin_arrival $clock_pin] - $late - $stage}]
  set best ""
  set net [[[[$clock_pin getNet] getFirstOutput] getInst] findITerm A]
  set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    if {[llength [$net getITerms]] <= $fanout_limit} {
      set error [expr {abs([pin_arrival $driver] - $wanted)}]
      if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net] }
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$best eq "" || [lindex $best 0] >= $late} continue
  lassign [$gate getLocation] x y
  set feed [place_buffer "[$gate getName]_feed" $tree_master $x $y]
  $clock_pin disconnect
  [$feed findITerm A] connect [lindex $best 1]
  set net [odb::dbNet_create $block "[$gate getName]_feed"]
  $net setSigType CLOCK
  [$feed findITerm X] connect $net
  $clock_pin connect $net
  incr lifted
  puts [format "%s fed from %s, its flops were %.3f ns late" [$gate getName] [[lindex $best 1] getName] $late]
}
puts "$lifted clock gates fed from higher up"
detailed_placement
estimate_parasitics -placement

# early gates
# A gate whose flops are early against the free flops of its region by more than half a
# buffer's delay gets buffers ahead of its clock pin.
set means [flop_means]
set delayed 0
dict for {group gate_mean} $means {
  lassign $group kind gate
  if {$kind ne "gate"} continue
  lassign [clock_path [[$gate findITerm CLK] getNet]] clock tap
  set stage [tap_stage $tap]
  set count [expr {int(round(([dict get $means "free $tap"] - $gate_mean) / $stage))}]
  if {$count <= 0} continue
  delay_ahead $gate $count CLK
  incr delayed
  puts [format "%s: %d buffers ahead, its flops were %.3f ns early" [$gate getName] $count \
    [expr {[dict get $means "free $tap"] - $gate_mean}]]
}
puts "$delayed clock gates delayed"
detailed_placement
estimate_parasitics -placement

# regions
# Each tap whose flops are early by more than half a buffer's delay gets buffers ahead of it.
set means [flop_means]
set latest [tcl::mathfunc::max {*}[lmap region $regions {dict get $means "tap $region"}]]
foreach region $regions {
  set tap [[[dict get $tap_nets $region] getFirstOutput] getInst]
  set stage [tap_stage $region]
  set count [expr {int(round(($latest - [dict get $means "tap $region"]) / $stage))}]
  puts [format "%-10s flops at %.3f ns, %d buffers of %.3f ns added" $region [dict get $means "tap $region"] $count $stage]
  delay_ahead $tap $count
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# arrival by region
foreach clock {clk ring_clk} {
  puts "$clock arrivals in ns, placement parasitics, latest corner"
  print_summary [arrival_summary [sink_arrivals] $clock]
}

check_constraints
write_db $::env(STAGE_DB)
