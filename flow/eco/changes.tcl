# the change list: patch gates and their pins, gates tied off as spares, spares taken, nets to
# reroute, routed nets that go, and changed nets with start wiring on Via4 or Metal5
# A patch pin names its net, or tie0 or tie1 for a constant.
proc read_changes {path} {
  set changes [dict create patch {} pin {} tied {} used {} nets {} gone {} held5 {}]
  set input [open $path]
  foreach line [split [read $input] \n] {
    switch -regexp -matchvar fields -- $line {
      {^patch\s+(\S+)\s+(\S+)\s*$} { dict lappend changes patch {*}[lrange $fields 1 2] }
      {^pin\s+(\S+)\s+(\S+)\s+(\S+)\s*$} { dict lappend changes pin [lrange $fields 1 3] }
      {^tied\s+(\S+)\s+(\S+)\s*$} { dict lappend changes tied {*}[lrange $fields 1 2] }
      {^used\s+(\S+)\s+(\S+)\s*$} { dict lappend changes used {*}[lrange $fields 1 2] }
      {^net\s+(\S+)\s*$} { dict lappend changes nets [lindex $fields 1] }
      {^gone\s+(\S+)\s*$} { dict lappend changes gone [lindex $fields 1] }
      {^held5\s+(\S+)\s*$} { dict lappend changes held5 [lindex $fields 1] }
      {^\s*$} {}
      default { close $input; error "$path: cannot read line '$line'" }
    }
  }
  close $input
  return $changes
}

proc write_changes {path changes} {
  set output [open $path w]
  foreach {name master} [dict get $changes patch] { puts $output "patch $name $master" }
  foreach entry [dict get $changes pin] { puts $output "pin [join $entry]" }
  foreach {name master} [dict get $changes tied] { puts $output "tied $name $master" }
  foreach {name master} [dict get $changes used] { puts $output "used $name $master" }
  foreach name [dict get $changes nets] { puts $output "net $name" }
  foreach name [dict get $changes gone] { puts $output "gone $name" }
  foreach name [dict get $changes held5] { puts $output "held5 $name" }
  close $output
}
