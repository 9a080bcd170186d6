# every supply pin on its net, and each supply's grid reaching every instance
proc check_supplies {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are not connected: [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    if {[check_power_grid -net $net] == 0} { error "$net grid does not reach every instance" }
  }
}
