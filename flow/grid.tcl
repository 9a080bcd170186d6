source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] supplies.tcl]
load_stage $::env(PREVIOUS_DB) $::env(FLOW_SDC)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# Metal1 rails under every row, fed from vertical TopMetal1 stripes where the two cross.
# The TopMetal1 stripes are the block's supply pins. TopMetal2 is left to the chip.
# The horizontal Metal5 stripes are kept to the SRAMs. Over the cells, a Metal5 stripe
# joined to the rail under it needs vias along its whole length, and that wall of Metal2 to
# Metal4 pads closes every vertical track across it (22,000 overflowing gcells at global
# route). Set between the rails instead, the stripes leave pdngen unable to feed the rails
# beside them from TopMetal1.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The macros' VDD!, VDDARRAY! and VSS! pins are upright Metal4 bars, VDD! in the lower
# third and VDDARRAY! above it. Metal5 stripes every 20 um cross both parts of every macro.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -voltage_domains Core -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies [ord::get_db_block]

check_constraints
write_db $::env(STAGE_DB)
