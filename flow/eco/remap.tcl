yosys -import

set liberty $::env(ECO_CELL_LIBERTY)
read_liberty -ignore_miss_func $liberty
read_verilog $::env(ECO_CONE)
hierarchy -check -top eco_cone
flatten
opt_clean -purge

# spare gate types only
# ABC stops without a buffer in its library, so the cluster's sg13g2_buf_4 stays in.
set spare_gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4}
set input [open $liberty]
set cells [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)} [read $input]]
close $input
set dont_use {}
foreach {- cell} $cells {
  if {$cell ni $spare_gates} { lappend dont_use -dont_use $cell }
}
if {[llength $dont_use] / 2 + [llength $spare_gates] != [llength $cells] / 2} {
  error "the Liberty lacks a spare gate type"
}

abc -liberty $liberty {*}$dont_use
opt_clean -purge
tee -o $::env(ECO_MAPPED_STAT) stat -liberty $liberty
write_verilog -noattr -noexpr $::env(ECO_MAPPED)
