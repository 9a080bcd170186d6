source [file join [file dirname [info script]] .. load.tcl]
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(COLUMN_BLOCK_LEF)
read_verilog $::env(COLUMN_NETLIST)
link_design $::env(COLUMN_NAME)
read_constraints $::env(COLUMN_FLOW_SDC)
set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# sizes
set master [$db findMaster $::env(COLUMN_BLOCK)]
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set x_pitch [[[$db getTech] findLayer Metal2] getPitchX]
set y_pitch [[[$db getTech] findLayer Metal3] getPitchY]
set x_pitch [microns $x_pitch]
set y_pitch [microns $y_pitch]

# margin
# The rows start one port depth inside the die, rounded up to whole rows in y because the
# floorplan puts the core's origin on the row grid. Each edge band holds a TopMetal1 strap
# pair at its outer side and, beside it, the widest cell that the band must take: a port
# buffer in the west, a feed buffer in the east. The
# north and south bands hold one row of port buffers under a TopMetal2 stripe pair, so their
# height is that pair's, rounded up to whole rows.
set clock_pin [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
set port_depth [microns [expr {[$clock_pin xMax] - [$clock_pin xMin]}]]
set port_width [microns [expr {[$clock_pin yMax] - [$clock_pin yMin]}]]
set strap_pair [expr {2 * $::env(COLUMN_STRAP_WIDTH) + $::env(COLUMN_STRAP_SPACING)}]
set stripe_pair [expr {2 * $::env(COLUMN_STRIPE_WIDTH) + $::env(COLUMN_STRIPE_SPACING)}]
set port_buffer [microns [[$db findMaster $::env(COLUMN_PORT_BUFFER)] getWidth]]
set feed_buffer [microns [[$db findMaster $::env(COLUMN_FEED_BUFFER)] getWidth]]
set edge_x [expr {ceil($port_depth / $site_width) * $site_width}]
set edge_y [expr {ceil($port_depth / $row_height) * $row_height}]
set west_sites [expr {int(ceil(($strap_pair + $port_buffer) / $site_width))}]
set east_sites [expr {int(ceil(($strap_pair + $feed_buffer) / $site_width))}]
set band_rows [expr {int(ceil(max($stripe_pair, $row_height) / $row_height))}]

# The rows stop short of the instances by one Metal1 spacing past their rails, because the
# blocks' Metal1 obstruction reaches their edges.
set metal1 [[$db getTech] findLayer Metal1]
set rail_clearance [expr {$::env(COLUMN_RAIL_WIDTH) / 2 + [microns [$metal1 getSpacing]]}]
set clearance_x [expr {ceil([microns [$metal1 getSpacing]] / $site_width) * $site_width}]
set clearance_y [expr {ceil($rail_clearance / $y_pitch) * $y_pitch}]
set west [expr {$edge_x + $west_sites * $site_width + $clearance_x}]
set east [expr {$edge_x + $east_sites * $site_width + $clearance_x}]
set south [expr {$edge_y + $band_rows * $row_height + $clearance_y}]

# The instances' top edge falls between two rows, since a block is not a whole number of rows
# high. The north band starts at the first row above it.
set stack_height [expr {4 * $block_height}]
set top_rows [expr {int(ceil(($south - $edge_y + $stack_height + $clearance_y) / $row_height - 1e-6))}]
set north_gap [expr {$edge_y + $top_rows * $row_height - $south - $stack_height}]
set north [expr {$north_gap + $band_rows * $row_height + $edge_y}]
set die_width [expr {$west + $block_width + $east}]
set die_height [expr {$south + $stack_height + $north}]
puts [format "margin: edge %.2f x %.2f um, clearance %.2f x %.2f um, west %.2f (%d sites), east %.2f (%d sites), south %.2f and north %.2f (%d rows, gap %.2f)" \
  $edge_x $edge_y $clearance_x $clearance_y $west $west_sites $east $east_sites $south $north $band_rows $north_gap]
puts [format "die %.2f x %.2f um" $die_width $die_height]

# die and core
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_x $edge_y [expr {$die_width - $edge_x}] [expr {$die_height - $edge_y}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# instances
# u_ch3 sits on the south band, and each channel above it on the box of the one below, so
# the four abut with no gap and their west edges align.
set y $south
set stack {}
foreach channel {3 2 1 0} {
  set inst [$block findInst u_ch$channel]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::env(COLUMN_BLOCK)} { error "u_ch$channel is not a $::env(COLUMN_BLOCK)" }
  place_macro -macro_name u_ch$channel -location [list $west $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set y [microns [[$inst getBBox] yMax]]
  lappend stack $inst
}
set below ""
foreach inst $stack {
  set box [$inst getBBox]
  if {$below ne ""} {
    set under [$below getBBox]
    if {[$box yMin] != [$under yMax] || [$box xMin] != [$under xMin] || [$box xMax] != [$under xMax]} {
      error "[$inst getName] does not abut [$below getName]"
    }
  }
  puts [format "%-6s %-2s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set below $inst
}
set stack_box [list [[[lindex $stack 0] getBBox] xMin] [[[lindex $stack 0] getBBox] yMin] \
  [[[lindex $stack end] getBBox] xMax] [[[lindex $stack end] getBBox] yMax]]

# rows
# Rows under the instances and within the clearance are removed, which leaves the four bands.
cut_rows -halo_width_x $clearance_x -halo_width_y $clearance_y
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign $stack_box lx ly ux uy
  if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} { error "row [$row getName] overlaps an instance" }
  incr rows
}
puts "rows in the margin: $rows"

# ports
# Every port sits on the die edge at its instance pin's x or y, on that pin's layer and with
# its size. The instances are R0, so a pin's box is its master's moved by the origin. A pin's partner is found through the port's net, which still joins the two.
proc instance_pin {port} {
  set net [$port getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $::master} { lappend found $iterm }
  }
  return $found
}
proc pin_box {iterm} {
  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  lassign [[$iterm getInst] getLocation] x y
  return [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
}
proc place_port {name layer x y horizontal} {
  set size [expr {$horizontal ? [list $::port_depth $::port_width] : [list $::port_width $::port_depth]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

set shared {clk ring_clk scan_en test_mode}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {$name in $shared} continue
  set iterms [instance_pin $port]
  if {[llength $iterms] != 1} { error "port $name reaches [llength $iterms] instance pins" }
  lassign [pin_box [lindex $iterms 0]] layer lx ly ux uy
  set x [microns [expr {($lx + $ux) / 2}]]
  set y [microns [expr {($ly + $uy) / 2}]]
  if {$lx == [lindex $stack_box 0]} {
    place_port $name $layer 0 $y 1
  } elseif {$ux == [lindex $stack_box 2]} {
    place_port $name $layer $die_width $y 1
  } elseif {$uy == [lindex $stack_box 3]} {
    place_port $name $layer $x $die_height 0
  } elseif {$ly == [lindex $stack_box 1]} {
    place_port $name $layer $x 0 0
  } else {
    error "port $name meets [[lindex $iterms 0] getName] away from the stack's edge"
  }
}

# shared ports
# Each clock port sits midway between its four instance pins, where the feed's root is.
# scan_en and test_mode go just below clk.
proc middle_of {port} {
  set low ""
  set high ""
  foreach iterm [instance_pin $port] {
    lassign [pin_box $iterm] layer lx ly ux uy
    set y [expr {($ly + $uy) / 2}]
    if {$low eq "" || $y < $low} { set low $y }
    if {$high eq "" || $y > $high} { set high $y }
  }
  return [list $layer [expr {round([microns [expr {($low + $high) / 2}]] / $::y_pitch) * $::y_pitch}]]
}
foreach name {clk ring_clk} {
  lassign [middle_of [$block findBTerm $name]] layer y
  place_port $name $layer $die_width $y 1
  dict set middle $name $y
}
set pitch [expr {10 * $y_pitch}]
lassign [middle_of [$block findBTerm scan_en]] layer
place_port test_mode $layer $die_width [expr {[dict get $middle clk] - $pitch}] 1
place_port scan_en $layer $die_width [expr {[dict get $middle clk] - 2 * $pitch}] 1

# every port placed, no two closer than two tracks on one edge
set spots {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} { error "port [$port getName] has no place" }
  set box [[lindex [$port getBPins] 0] getBBox]
  lappend spots [list [$port getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spacing [ord::microns_to_dbu [expr {2 * $y_pitch}]]
foreach spot $spots {
  lassign $spot name lx ly ux uy
  foreach other $spots {
    lassign $other other_name olx oly oux ouy
    if {$other_name eq $name} continue
    if {$lx < $oux + $spacing && $olx < $ux + $spacing && $ly < $ouy + $spacing && $oly < $uy + $spacing} {
      error "ports $name and $other_name are too close"
    }
  }
}
puts "ports placed: [llength $spots]"

check_constraints
write_db $::env(STAGE_DB)
