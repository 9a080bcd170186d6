source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
load_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# cluster contents
# Two rows, the tie cell in the middle of the lower one so that its 24 loads stay within
# about 14 um of it.
set lower_row {
  mux2 sg13g2_mux2_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 tielo sg13g2_tielo
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
  a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1
}
set upper_row {
  flop sg13g2_sdfrbpq_1 buf sg13g2_buf_4 delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp tiehi sg13g2_tiehi
}
proc row_width {cells} {
  set width 0
  foreach {role master} $cells { incr width [[[ord::get_db] findMaster $master] getWidth] }
  return $width
}
set cluster_width [expr {max([row_width $lower_row], [row_width $upper_row])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# blocked areas: the macros with their halos
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $blocked] == 0} { error "no macro halo blockages found" }

# grid
# The core is cut into columns of at most one pitch. In each column the free heights
# between halos get clusters spread evenly at most one pitch apart, so that every cell lies
# within about one pitch (Manhattan) of a cluster.
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set column_width [expr {double([$core dx]) / $columns}]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {round([$core xMin] + ($column + 0.5) * $column_width)}]
  set x1 [expr {$x - $cluster_width / 2}]
  set x2 [expr {$x1 + $cluster_width}]
  set cuts {}
  foreach box $blocked {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 && $x1 < $bx2} { lappend cuts [list $by1 $by2] }
  }
  set low [$core yMin]
  foreach cut [concat [lsort -integer -index 0 $cuts] [list [list [$core yMax] [$core yMax]]]] {
    lassign $cut cut_low cut_high
    set free [expr {$cut_low - $low}]
    if {$free >= 2 * $row_height} {
      set count [expr {int(ceil(double($free) / $pitch))}]
      for {set index 0} {$index < $count} {incr index} {
        lappend centres [list $x [expr {round($low + ($index + 0.5) * $free / $count)}] $low $cut_low]
      }
    }
    set low [expr {max($low, $cut_high)}]
  }
}

# the two rows nearest each centre, inside its free height
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
proc row_pair {y low high} {
  global rows row_height
  set best ""
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    set bottom [lindex $rows $index 0]
    if {$bottom < $low || $bottom + 2 * $row_height > $high} continue
    set distance [expr {abs($bottom + $row_height - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $rows $index 1] [lindex $rows [expr {$index + 1}] 1]]
    }
  }
  if {$best eq ""} { error "no two free rows near y [ord::dbu_to_microns $y]" }
  return [lrange $best 1 2]
}

# flops by domain, for the spare flop's clock and reset
# A flop's reset is the root of its RESET_B net behind the reset buffers. The compute domain
# resets most of its flops synchronously (RESET_B tied high), so only roots that a
# synchronizer drives count.
set flops {}
set reset_roots {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk ring_clk}} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $clock]
  set net [[$inst findITerm RESET_B] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  dict incr reset_roots "$clock [$net getName]"
}
foreach clock {clk ring_clk} {
  set best ""
  dict for {key count} $reset_roots {
    lassign $key root_clock name
    if {$root_clock ne $clock} continue
    if {$best eq "" || $count > [lindex $best 1]} { set best [list $name $count] }
  }
  if {$best eq ""} { error "no synchronized reset found for $clock" }
  dict set reset_net $clock [$block findNet [lindex $best 0]]
  dict set clock_net $clock [[$block findBTerm $clock] getNet]
  puts "spare flops on $clock reset by [lindex $best 0] ([lindex $best 1] flops there)"
}
set scan_enable [[$block findBTerm scan_en] getNet]

# the clock that most flops within 50 um take
proc local_clock {x y} {
  global flops
  set votes {clk 0 ring_clk 0}
  foreach radius {50 100 200 400} {
    set reach [ord::microns_to_dbu $radius]
    foreach flop $flops {
      lassign $flop flop_x flop_y clock
      if {abs($flop_x - $x) + abs($flop_y - $y) <= $reach} { dict incr votes $clock }
    }
    if {[dict get $votes clk] + [dict get $votes ring_clk] > 0} break
  }
  return [expr {[dict get $votes ring_clk] > [dict get $votes clk] ? "ring_clk" : "clk"}]
}

# clusters
# Every cell is fixed where it is put, so detailed placement legalizes the logic around the
# cluster. Gates, ties and the tie net are dont_touch, so that tie and design repair leave
# them as they are. The flop stays free, because the tree builder stops on a dont_touch sink.
set report [open $::env(REPORT_DIR)/spares.txt w]
puts $report [format "# spare clusters written by flow/spares.tcl at a pitch of %s um" $::env(SPARE_PITCH)]
puts $report [format "%-7s %9s %9s %-8s" cluster x y clock]
set untouched {}
set index 0
foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
  lassign $centre x y low high
  lassign [row_pair $y $low $high] bottom top
  set x_low [expr {max([$core xMin], $x - $cluster_width / 2)}]
  set x_low [expr {[$core xMin] + (($x_low - [$core xMin]) / $site_width) * $site_width}]
  set low_net [odb::dbNet_create $block spare_${index}_low]
  $low_net setSigType SIGNAL
  foreach row [list $bottom $top] cells [list $lower_row $upper_row] {
    set cell_x $x_low
    set row_y [lindex [$row getOrigin] 1]
    foreach {role master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${index}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      switch $role {
        flop {
          set clock [local_clock $x $y]
          [$inst findITerm D] connect $low_net
          [$inst findITerm CLK] connect [dict get $clock_net $clock]
          [$inst findITerm RESET_B] connect [dict get $reset_net $clock]
          [$inst findITerm SCE] connect $scan_enable
          set output [odb::dbNet_create $block spare_${index}_q]
          [$inst findITerm Q] connect $output
          [$inst findITerm SCD] connect $output
          continue
        }
        tielo { [$inst findITerm L_LO] connect $low_net }
        diode - tiehi {}
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low_net }
          }
        }
      }
      lappend untouched $inst
    }
  }
  lappend untouched $low_net
  puts $report [format "%-7d %9.2f %9.2f %-8s" $index [ord::dbu_to_microns [expr {$x_low + $cluster_width / 2}]] \
    [ord::dbu_to_microns [expr {[lindex [$bottom getOrigin] 1] + $row_height}]] $clock]
  incr index
}
close $report

# Supplies first, because global connections skip dont_touch cells.
global_connect
foreach object $untouched { $object setDoNotTouch 1 }

# count
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  incr cells
}
set spares [expr {16 * $index}]
puts [format "spare clusters: %d, %d spare cells, %.2f%% of %d standard cells" $index $spares [expr {100.0 * $spares / $cells}] $cells]

check_constraints
write_db $::env(STAGE_DB)
