# The flow's area script ends with ABC's fanout buffering (buffer -c), which gave about one
# buffer for every logic cell, all of them removed again at the floorplan. ABC runs here with
# the project's script, which maps and sizes the same way and buffers nothing. Placement and
# repair buffer the long nets against their real loads.
set ::abc_area_script [file join [file dirname [file normalize [info script]]] abc_area.script]

proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index < 0 || [file tail [lindex $args $index+1]] ne "abc_area.script"} {
    error "abc called without the flow's area script: $args"
  }
  lset args $index+1 $::abc_area_script
  puts "abc runs with $::abc_area_script"
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
