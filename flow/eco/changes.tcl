# the netlist change list: added and removed cells as name and master, changed nets and the
# routed nets of removed cells by name
proc read_changes {path} {
  set changes [dict create added {} removed {} nets {} gone {}]
  set input [open $path]
  foreach line [split [read $input] \n] {
    switch -regexp -matchvar fields -- $line {
      {^added\s+(\S+)\s+(\S+)\s*$} { dict lappend changes added [lindex $fields 1] [lindex $fields 2] }
      {^removed\s+(\S+)\s+(\S+)\s*$} { dict lappend changes removed [lindex $fields 1] [lindex $fields 2] }
      {^net\s+(\S+)\s*$} { dict lappend changes nets [lindex $fields 1] }
      {^gone\s+(\S+)\s*$} { dict lappend changes gone [lindex $fields 1] }
      {^\s*$} {}
      default { close $input; error "$path: cannot read line '$line'" }
    }
  }
  close $input
  return $changes
}
