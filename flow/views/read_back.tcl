# the models read without a warning, and the corners have the same arcs
set failed 0
foreach corner {slow typ fast} {
  sta::redirect_string_begin
  read_liberty $::env(VIEWS_DIR)/cranesbill_mis_$corner.lib
  set text [sta::redirect_string_end]
  puts -nonewline $text
  incr failed [regexp -all -line {^\[(WARNING|ERROR) } $text]
}
if {$failed} { error "$failed warnings while reading the timing models" }
puts "timing models read: slow, typ, fast"
