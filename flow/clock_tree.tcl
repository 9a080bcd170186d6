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

proc pin_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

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
  lassign [pin_centroid [dict get $sinks $region]] x y
  dict set taps $region [list $x $y]
  puts [format "%-10s %5d sinks, tap at %.1f %.1f" $region [llength [dict get $sinks $region]] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# buffer placement
# Each tree buffer goes on the nearest free site of a row, clear of the other tree buffers
# and the spare clusters, and is fixed there. Detailed placement moves the logic out of its
# way later.
set tree_buffers {}
set spare_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spare_cells $inst }
}
proc place_buffer {name master x y} {
  global block tree_buffers spare_cells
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
  set taken {}
  foreach other [concat $tree_buffers $spare_cells] {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    lappend taken [list [$other_box xMin] [$other_box xMax]]
  }
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span other_low other_high
    if {$row_x < $other_high && $other_low < $row_x + $width} {
      set row_x [expr {$other_high + $site}]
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
  -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# wide tree nets
# The tree builder leaves out the buffers of H-tree levels whose wires are short, so a tree
# buffer can be left driving more than eight loads (sixteen at the root of the apply gate's
# tree). Such a buffer gets copies beside it, on its own input net, and its loads are split
# among them in runs along the longer side of their spread.
set fanout_limit 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set count [llength $loads]
  if {$count <= $fanout_limit} continue
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set parts [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  lassign [$inst getLocation] x y
  for {set part 1} {$part < $parts} {incr part} {
    set copy [place_buffer "[$inst getName]_split_$part" [$inst getMaster] $x $y]
    set copy_net [odb::dbNet_create $block "[$net getName]_split_$part"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    foreach load [lrange $loads [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $copy_net
    }
  }
  puts "[$net getName]: $count loads split over $parts buffers"
}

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
set raised 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || $net in $gated_nets} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} continue
  lassign [pin_centroid $loads] x y
  set drive [place_buffer "[$inst getName]_drive" $drive_master $x $y]
  set driven [odb::dbNet_create $block "[$inst getName]_drive"]
  $driven setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$drive findITerm A] connect $net
  [$drive findITerm X] connect $driven

  # The drive buffer is one stage more than the flops beside the gate see, so the gate moves
  # one level up the tree where that net has room.
  set clock_pin [$inst findITerm CLK]
  set leaf [[$clock_pin getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[[$leaf getInst] getMaster] getName]]} continue
  set upper [[[$leaf getInst] findITerm A] getNet]
  if {[llength [$upper getITerms]] > $fanout_limit} continue
  $clock_pin disconnect
  $clock_pin connect $upper
  incr raised
}
puts "small clock gates raised one level: $raised"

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
set by_macro {}
foreach iterm $macro_pins { dict lappend by_macro [$iterm getInst] $iterm }
dict for {macro pins} $by_macro {
  lassign [pin_centroid $pins] x y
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

# large gates left on a leaf
# A gate over more than eight flops that is still fed from a leaf buffer puts its flops a level
# after those beside it, which no pad can take back. It gets a buffer of its own from the
# highest net of its region with room, placed at that net's driver so that the long wire loads
# no other branch, and the balance pads it back. Taking out the root buffer instead made the
# bank write flops 0.22 ns later, because the gate cell is too weak to drive the leaf buffers.
set fed 0
foreach net $gated_nets {
  set gate [[$net getFirstOutput] getInst]
  set clock_pin [$gate findITerm CLK]
  if {[lindex [clock_path [$clock_pin getNet]] 0] ne "clk"} continue
  set leaf [[$clock_pin getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match clkbuf_* [[$leaf getInst] getName]]} continue
  set upper [[[$leaf getInst] findITerm A] getNet]
  set source ""
  for {set level 1} {1} {incr level} {
    set driver [$upper getFirstOutput]
    if {$driver eq "NULL"} break
    if {$level > 1 && [llength [$upper getITerms]] <= $fanout_limit} { set source $upper }
    if {![string match clkbuf_* [[$driver getInst] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
  }
  if {$source eq ""} continue
  lassign [[$source getFirstOutput] getAvgXY] found x y
  set feed [place_buffer "[$gate getName]_feed" $drive_master $x $y]
  set feed_net [odb::dbNet_create $block "[$gate getName]_feed"]
  $feed_net setSigType CLOCK
  $clock_pin disconnect
  [$feed findITerm A] connect $source
  [$feed findITerm X] connect $feed_net
  $clock_pin connect $feed_net
  incr fed
  lassign [$clock_pin getAvgXY] found gate_x gate_y
  puts [format "%s fed from %s in place of %s, %.0f um away" [$gate getName] [$source getName] [[$leaf getNet] getName] \
    [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]]
}
puts "large clock gates taken off their leaf buffers: $fed"
detailed_placement
estimate_parasitics -placement


# leaf balance
# The leaves are balanced by delay ahead of tree cells, one pad chain at most ahead of each
# cell, from the top of every region down. A cell gets the least delay that each leaf below it
# still needs, so a region or a gated branch that is early as a whole takes one pad instead of
# one for each leaf. Flops are aimed at the target arrival and macro clock pins at the target
# less their lead. Pads are buffers and delay cells, from 0.1 to 0.6 ns, so the steps are finer
# than one tree buffer; their delays are measured after each round and the chains retuned.
set pad_cells {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set pad_delay [dict create sg13g2_buf_4 0.12 sg13g2_dlygate4sd1_1 0.30 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd3_1 0.65]
set macro_lead $::env(CLOCK_MACRO_LEAD)
set balance_tolerance 0.02

# The shortest pad is about 0.16 ns, so a macro clock buffer could be left up to that much
# ahead of its aim, and the single-port macros in the south-west were 0.12 ns early, which
# alone took the skew past 0.30 ns. A macro's own pads may pass its aim by up to 0.4 of the
# lead, which still clocks it ahead of the flops around it.
set macro_late [expr {0.4 * $macro_lead}]

proc clock_input {inst} {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

proc clock_output {inst} {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { return [$inst findITerm GCLK] }
  return [$inst findITerm X]
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return 1 }
  return [expr {[string match sg13g2_sdf* [$master getName]] || [string match sg13g2_dfr* [$master getName]]}]
}

# {children flop_pins macro_pins} below a tree cell
proc below {inst} {
  set net [[clock_output $inst] getNet]
  set children {}
  set flops {}
  set macros {}
  if {$net eq "NULL"} { return [list {} {} {}] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_sink $iterm]} {
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend macros $iterm } else { lappend flops $iterm }
      continue
    }
    set child [$iterm getInst]
    while {[string match *_pad_* [$child getName]]} {
      set child [[lindex [lsearch -all -inline -not [[[$child findITerm X] getNet] getITerms] [$child findITerm X]] 0] getInst]
    }
    lappend children $child
  }
  return [list $children $flops $macros]
}

# the least delay still needed below each cell, in ns, from the target arrival
proc needed {inst target} {
  global need macro_lead
  lassign [below $inst] children flops macros
  dict set ::children [$inst getName] $children
  set least ""
  if {[llength $flops] > 0} {
    set least [expr {$target - [mean [lmap iterm $flops { pin_arrival $iterm }]]}]
    dict set ::flop_need [$inst getName] $least
  }
  if {[llength $macros] > 0} {
    set value [expr {$target - $macro_lead - [mean [lmap iterm $macros { pin_arrival $iterm }]]}]
    if {$least eq "" || $value < $least} { set least $value }
  }
  foreach child $children {
    set value [needed $child $target]
    if {$value ne "" && ($least eq "" || $value < $least)} { set least $value }
  }
  if {$least ne ""} {
    dict set need [$inst getName] $least
    set pads [pads_of $inst]
    set present 0.0
    if {[llength $pads] > 0} {
      set present [expr {[pin_arrival [clock_input $inst]] - [pin_arrival [[lindex $pads end] findITerm A]]}]
    }
    dict set ::present [$inst getName] $present
  }
  return $least
}

# the pad chain ahead of a cell, nearest first
proc pads_of {inst} {
  set pads {}
  set net [[clock_input $inst] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set pad [$driver getInst]
    if {![string match *_pad_* [$pad getName]]} break
    lappend pads $pad
    set net [[$pad findITerm A] getNet]
  }
  return $pads
}

# cells for a delay, longest first, with no more than the delay in total
# With late above 0, the chain may end with a cell that passes the delay by up to late where
# that comes nearer than stopping short.
proc pad_chain {delay {late 0.0}} {
  global pad_cells pad_delay balance_tolerance
  set chain {}
  set left $delay
  while {$left > $balance_tolerance} {
    set best ""
    foreach cell $pad_cells {
      set value [dict get $pad_delay $cell]
      if {$value <= $left + $balance_tolerance && ($best eq "" || $value > [dict get $pad_delay $best])} { set best $cell }
    }
    if {$best eq ""} {
      foreach cell $pad_cells {
        set value [dict get $pad_delay $cell]
        if {$value <= $left + $late && $value - $left < $left && ($best eq "" || $value < [dict get $pad_delay $best])} { set best $cell }
      }
      if {$best ne ""} { lappend chain $best }
      break
    }
    lappend chain $best
    set left [expr {$left - [dict get $pad_delay $best]}]
  }
  return $chain
}

# replaces the pad chain ahead of a cell
proc set_pads {inst chain} {
  global block
  set input [clock_input $inst]
  set old [pads_of $inst]
  if {[llength $old] > 0} {
    set source [[[lindex $old end] findITerm A] getNet]
    foreach pad $old {
      set net [[$pad findITerm X] getNet]
      set ::tree_buffers [lsearch -all -inline -not -exact $::tree_buffers $pad]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
    }
    $input connect $source
  }
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set index 0
  foreach cell $chain {
    incr index
    set master [[ord::get_db] findMaster $cell]
    set pad [place_buffer "[$inst getName]_pad_$index" $master [expr {$x - $index * [$master getWidth]}] $y]
    $pad setPlacementStatus PLACED
    $input disconnect
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block "[$inst getName]_pad_${index}_net"]
    $net setSigType CLOCK
    [$pad findITerm X] connect $net
    $input connect $net
  }
}

proc chain_delay {chain} {
  global pad_delay
  return [tcl::mathop::+ 0 {*}[lmap cell $chain { dict get $pad_delay $cell }]]
}

# top down: a cell's pads cover what every leaf below it needs beyond what is above it
proc balance {inst above} {
  global need balance_tolerance
  set name [$inst getName]
  if {![dict exists $need $name]} { return 0 }
  set pads [pads_of $inst]
  set present [dict get $::present $name]
  set wanted [expr {max(0.0, $present + [dict get $need $name] - $above)}]
  set changed 0
  if {abs($wanted - $present) > $balance_tolerance} {
    # the measured delay of the present chain scales the nominal delays of the new one
    set current [lmap pad $pads { [$pad getMaster] getName }]
    set scale 1.0
    if {[llength $current] > 0 && $present > 0} { set scale [expr {$present / [chain_delay $current]}] }
    lassign [below $inst] children flops macros
    set late [expr {[llength $children] == 0 && [llength $flops] == 0 && [llength $macros] > 0 ? $::macro_late : 0.0}]
    set chain [pad_chain [expr {$wanted / $scale}] [expr {$late / $scale}]]
    set closer [expr {abs($scale * [chain_delay $chain] - $wanted) < abs($present - $wanted) - $balance_tolerance / 2}]
    if {$chain ne $current && $closer} {
      set_pads $inst $chain
      set changed 1
      set above [expr {$above + $scale * [chain_delay $chain] - $present}]
    }
  }
  foreach child [dict get $::children $name] {
    incr changed [balance $child $above]
  }

  # flops that share a net with late branches get a driver of their own, which the next
  # round can pad
  if {[dict exists $::flop_need $name] && [llength [dict get $::children $name]] > 0
      && [dict get $::flop_need $name] - [dict get $need $name] > 2 * $balance_tolerance} {
    set flops [lindex [below $inst] 1]
    lassign [pin_centroid $flops] x y
    set group [place_buffer "${name}_group" [[ord::get_db] findMaster sg13g2_buf_4] $x $y]
    $group setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "${name}_group"]
    $net setSigType CLOCK
    [$group findITerm A] connect [[clock_output $inst] getNet]
    [$group findITerm X] connect $net
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $net
    }
    incr changed
  }
  return $changed
}

# measured delay of each pad cell, as the median over the placed pads
proc measure_pads {} {
  global block pad_delay
  set delays {}
  foreach inst [$block getInsts] {
    if {![string match *_pad_* [$inst getName]]} continue
    dict lappend delays [[$inst getMaster] getName] \
      [expr {[pin_arrival [$inst findITerm X]] - [pin_arrival [$inst findITerm A]]}]
  }
  dict for {cell values} $delays {
    set sorted [lsort -real $values]
    dict set pad_delay $cell [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
}

# target arrival: the latest flop leaf, past the few that no pad can help
proc leaf_target {tops} {
  set arrivals {}
  foreach top $tops {
    set pending [list $top]
    while {[llength $pending] > 0} {
      set pending [lassign $pending inst]
      lassign [below $inst] children flops macros
      if {[llength $flops] > 0} { lappend arrivals [mean [lmap iterm $flops { pin_arrival $iterm }]] }
      lappend pending {*}$children
    }
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  return [list [lindex $sorted [expr {int($::env(CLOCK_TARGET_SHARE) * ($count - 1))}]] [lindex $sorted end] [lindex $sorted 0] $count]
}

set tops [lmap region $regions { [[dict get $tap_nets $region] getFirstOutput] getInst }]
foreach net [concat $trunk_nets $branch_nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^clock_(trunk|north_west|south_west|centre|east)_[0-9]+_buffer$} [$inst getName]] && $inst ni $tops} { lappend tops $inst }
  }
}
puts "balance tops: [llength $tops]"

# late branches
# Pads only add delay, so a branch whose leaves are all later than the target is first fed
# from higher up: a buffer at its top cell, from the latest ungated net above that brings its
# latest leaf to the target or earlier. Pads then take up what is left.
proc spread_below {inst target} {
  global macro_lead
  lassign [below $inst] children flops macros
  set values {}
  if {[llength $flops] > 0} { lappend values [expr {$target - [mean [lmap iterm $flops { pin_arrival $iterm }]]}] }
  if {[llength $macros] > 0} { lappend values [expr {$target - $macro_lead - [mean [lmap iterm $macros { pin_arrival $iterm }]]}] }
  foreach child $children {
    lassign [spread_below $child $target] low high
    if {$low ne ""} { lappend values $low $high }
  }
  if {[llength $values] == 0} { return {"" ""} }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc feed_from_above {inst late} {
  global block drive_master fanout_limit balance_tolerance
  set input [clock_input $inst]
  set wanted [expr {[pin_arrival $input] - $late}]
  set best ""
  set net [$input getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set above [$driver getInst]
    if {[string match sg13g2_slgcp* [[$above getMaster] getName]] || [[$above getMaster] isBlock]} break
    set net [[$above findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    if {[llength [$net getITerms]] > $fanout_limit} continue
    lassign [[$net getFirstOutput] getAvgXY] found from_x from_y
    lassign [$input getAvgXY] found to_x to_y
    if {abs($from_x - $to_x) + abs($from_y - $to_y) > $::lift_reach} continue
    set estimate [expr {[pin_arrival [$net getFirstOutput]] + [dict get $::pad_delay sg13g2_buf_4] + 0.05}]
    if {$estimate > $wanted + $balance_tolerance || $estimate < $wanted - 0.45} continue
    if {$best eq "" || $estimate > [lindex $best 0]} { set best [list $estimate $net] }
  }
  if {$best eq ""} { return 0 }
  set_pads $inst {}
  lassign [$inst getLocation] x y
  set feed [place_buffer "[$inst getName]_lift" $drive_master $x $y]
  $feed setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$inst getName]_lift"]
  $net setSigType CLOCK
  $input disconnect
  [$feed findITerm A] connect [lindex $best 1]
  [$feed findITerm X] connect $net
  $input connect $net
  puts [format "%s fed from %s, %.3f ns late" [$inst getName] [[lindex $best 1] getName] $late]
  return 1
}

proc lift_late {inst target} {
  global balance_tolerance
  if {[string match *_lift_buffer [$inst getName]]} { return 0 }
  lassign [spread_below $inst $target] low high
  if {$low eq ""} { return 0 }
  if {$high < -$balance_tolerance && [feed_from_above $inst [expr {-$low}]]} { return 1 }
  set count 0
  foreach child [lindex [below $inst] 0] { incr count [lift_late $child $target] }
  return $count
}

# A feed from further than this would add a long wire that the estimate leaves out.
set lift_reach [ord::microns_to_dbu 150]
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [leaf_target $tops] target latest earliest count
for {set round 1} {$round <= 1} {incr round} {
  set lifted 0
  foreach top $tops {
    foreach child [lindex [below $top] 0] { incr lifted [lift_late $child $target] }
  }
  puts [format "late branches, round %d: %d fed from higher up, target %.3f ns" $round $lifted $target]
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {$lifted == 0} break
}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {$round > 1} { measure_pads }
  lassign [leaf_target $tops] share_arrival latest earliest count
  set need [dict create]
  set present [dict create]
  set children [dict create]
  set flop_need [dict create]
  foreach top $tops { needed $top $target }
  set changed 0
  foreach top $tops { incr changed [balance $top 0.0] }
  puts [format "balance round %d: %d leaves from %.3f to %.3f ns, target %.3f ns, %d pad chains changed" \
    $round $count $earliest $latest $target $changed]
  puts "pad delays: $pad_delay"
  detailed_placement
  if {$changed == 0} break
}

# cells without a sink
# Moving leaves and gates can leave a buffer whose net no longer reaches a sink, and the tree
# builder can leave an empty leaf. Each such cell is removed, with its output net.
set removed 1
set swept 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|dly|inv)} [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
    set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      incr loads [llength [$output getBTerms]]
    }
    if {$loads > 0} continue
    set ::tree_buffers [lsearch -all -inline -not -exact $::tree_buffers $inst]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }
  incr swept $removed
}
puts "clock cells without a sink removed: $swept"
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
