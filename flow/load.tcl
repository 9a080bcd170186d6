# libraries, one corner each for setup and hold
proc read_libraries {} {
  define_corners slow fast
  foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
  foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
}

# constraints
# OpenSTA only warns about a name that matches nothing and drops that constraint, so every
# warning while the SDC is read stops the flow.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error "$sdc: $message" }
  set count [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\]} $text]
  if {$count > 0} { error "$sdc: $count constraints name objects that do not exist or were rejected" }
}

# unconstrained endpoints, unclocked registers, loops
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    error "check_setup is not clean"
  }
  puts "check_setup clean"
}

proc load_stage {database sdc} {
  read_libraries
  read_db $database
  read_constraints $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}
