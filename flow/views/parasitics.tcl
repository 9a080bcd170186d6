set directory $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# netlist without the cells that have no signal pin (fill)
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $physical [$master getName]]} continue
  set signals 0
  foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
  if {!$signals} { dict set physical [$master getName] 1 }
}
puts "left out of the netlist: [lsort [dict keys $physical]]"
write_verilog -remove_cells [dict keys $physical] $directory/cranesbill_mis.v

# extraction as the sign-off timing does it
# The kit's rules at nominal, with the via resistances that the sign-off command sets for this
# kit. The corners then scale the capacitance in the C_UNIT line, as the sign-off's own files do.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $directory/cranesbill_mis_nominal.spef
write_spef $nominal

# corners: slow max RC, typical nominal, fast min RC
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set input [open $nominal]
  set output [open $directory/cranesbill_mis_$corner.spef w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      if {$value != 1} { error "$nominal: unexpected capacitance unit $line" }
      puts $output "*C_UNIT $scale $unit"
      break
    }
    puts $output $line
  }
  if {[eof $input]} { error "$nominal: no C_UNIT line" }
  fcopy $input $output
  close $input
  close $output
}
file delete $nominal
