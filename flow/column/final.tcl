source [file join [file dirname [info script]] .. load.tcl]
load_clocked_stage $::env(PREVIOUS_DB) $::env(COLUMN_FLOW_SDC)
set block [ord::get_db_block]

# fill
# Plain fill only, since decap cells break Metal1 spacing here.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# views
write_db $::env(STAGE_DB)
write_def [file rootname $::env(STAGE_DB)].def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} [file rootname $::env(STAGE_DB)].v
