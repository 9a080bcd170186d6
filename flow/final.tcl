source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
load_clocked_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC)
set block [ord::get_db_block]

# fill
# Plain fill only, since decap cells break Metal1 spacing here.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# scan chains after repair
# Repair may have put buffers or delay cells in the shift paths, never another flop.
set chains [trace_chains $block 9]
check_chain_ends $block $chains
set expected {}
set input [open $::env(REPORT_DIR)/scan_chains.txt]
foreach line [split [read $input] \n] {
  if {[regexp {^(\d+)\s+(\d+)\s+(\S+)} $line -> chain position flop]} { dict lappend expected $chain $flop }
}
close $input
set index 0
foreach chain $chains {
  set names [lmap inst $chain {string map {\\ ""} [$inst getName]}]
  if {$names ne [dict get $expected $index]} { error "chain $index differs from scan_chains.txt" }
  incr index
}
puts "scan chains as in scan_chains.txt: [lmap chain $chains {llength $chain}]"

# views
write_db $::env(STAGE_DB)
write_def [file rootname $::env(STAGE_DB)].def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} [file rootname $::env(STAGE_DB)].v
