source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
load_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC)
set block [ord::get_db_block]

# flops by clock
# Gated clocks count as their source clock. The clock gates are positive latch gates, so
# every flop of a domain takes the same rising edge and no chain needs a lockup latch.
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk ring_clk}} { error "[$inst getName] has no clock from clk or ring_clk ($clock)" }
  dict lappend flops $clock $inst
}
dict for {clock insts} $flops { puts "$clock: [llength $insts] flops" }

# synchronizers
# A synchronizer's first stage is kept just ahead of its second stage in its chain, so that
# its output feeds that flop alone and no chain starts a foreign path at it.
set second_of [synchronizer_pairs $block]
puts "synchronizers: [dict size $second_of]"

# units: a flop, or a first stage with its second stage
proc units_of {insts second_of} {
  set seconds [dict values $second_of]
  set units {}
  foreach inst $insts {
    if {$inst in $seconds} continue
    set box [$inst getBBox]
    set members [list $inst]
    if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
    lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
  }
  return $units
}

# serpentine through a strip
# Units are taken in columns of the given width from one end of the strip to the other, up
# one column and down the next, so that every shift wire stays short.
proc serpentine {units width westward} {
  set columns {}
  foreach unit $units {
    dict lappend columns [expr {int([lindex $unit 0] / $width)}] $unit
  }
  set order {}
  set upward 1
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} { set keys [lreverse $keys] }
  foreach key $keys {
    set column [lsort -integer -index 1 [dict get $columns $key]]
    if {!$upward} { set column [lreverse $column] }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# one chain through a band
# The scan pins are on the east edge, so a chain runs west through the upper half of its
# band and back east through the lower half.
proc band_order {units width} {
  set units [lsort -integer -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set lower [lrange $units 0 [expr {$half - 1}]]
  set upper [lrange $units $half end]
  return [concat [serpentine $upper $width 1] [serpentine $lower $width 0]]
}

proc unit_size {unit} { return [llength [lindex $unit 2]] }

set column_width [ord::microns_to_dbu 20]

# clk: eight bands of equal flop count, chain 0 at the bottom
set clk_units [lsort -integer -index 1 [units_of [dict get $flops clk] $second_of]]
set total [llength [dict get $flops clk]]
set chains {}
set band {}
set filled 0
set chain 0
foreach unit $clk_units {
  lappend band $unit
  incr filled [unit_size $unit]
  if {$filled >= round(($chain + 1) * $total / 8.0)} {
    lappend chains [band_order $band $column_width]
    set band {}
    incr chain
  }
}
if {[llength $band] > 0} { error "clk flops left over after eight chains" }

# ring_clk: one chain
lappend chains [band_order [units_of [dict get $flops ring_clk] $second_of] $column_width]

# stitching
# Each SCD pin leaves its own flop's output, where the scan replacement parked it, and
# takes the previous flop's. scan_out leaves the tie net that the RTL drives it from.
set index 0
foreach units $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach unit $units {
    foreach inst [lindex $unit 2] {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  $output disconnect
  $output connect $previous
  incr index
}

# every SCE on scan_en
set stray {}
foreach inst [concat {*}[dict values $flops]] {
  if {[enable_source [[$inst findITerm SCE] getNet]] ne "scan_en"} { lappend stray [$inst getName] }
}
if {[llength $stray] > 0} { error "[llength $stray] scan enables are not driven from scan_en: [lrange $stray 0 4]" }

# chains as stitched
set traced [trace_chains $block 9]
set lengths {}
foreach chain $traced { lappend lengths [llength $chain] }
puts "chain lengths: $lengths"
foreach chain $traced {
  set wire 0
  set longest 0
  set previous ""
  foreach inst $chain {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set hop [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      set wire [expr {$wire + $hop}]
      set longest [expr {max($longest, $hop)}]
    }
    set previous [list $x $y]
  }
  puts [format "chain of %d flops: shift wire %.0f um, longest hop %.0f um" [llength $chain] [ord::dbu_to_microns $wire] [ord::dbu_to_microns $longest]]
}
set clk_lengths [lrange $lengths 0 7]
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 2} { error "clk chains are not balanced: $clk_lengths" }
if {[tcl::mathop::+ {*}$lengths] != [tcl::mathop::+ {*}[lmap clock [dict keys $flops] {llength [dict get $flops $clock]}]]} {
  error "the chains do not hold every flop once"
}
check_chain_ends $block $traced
write_chain_report $traced $::env(REPORT_DIR)/scan_chains.txt "flow/scan_chains.tcl"

check_constraints
write_db $::env(STAGE_DB)
