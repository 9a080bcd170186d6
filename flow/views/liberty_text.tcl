proc read_text {path} {
  set input [open $path]
  set text [read $input]
  close $input
  return $text
}

# index of the brace that closes the group opened at or after start
proc group_end {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "unbalanced group at $start"
}
