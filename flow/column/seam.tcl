# nets that pass from one instance to the next through pins that touch at the seam,
# each as {net lower_iterm upper_iterm}
proc seam_nets {block} {
  set found {}
  foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 2} continue
    if {![[[[lindex $iterms 0] getInst] getMaster] isBlock] || ![[[[lindex $iterms 1] getInst] getMaster] isBlock]} continue
    lassign $iterms first second
    if {[[$first getBBox] yMax] != [[$second getBBox] yMin]} { lassign [list $second $first] first second }
    set lower [$first getBBox]
    set upper [$second getBBox]
    if {[$lower xMin] != [$upper xMin] || [$lower xMax] != [$upper xMax] || [$lower yMax] != [$upper yMin]} {
      error "[$net getName] joins [$first getName] and [$second getName], whose pins do not touch"
    }
    lappend found [list $net $first $second]
  }
  if {[llength $found] != 3 * 20} { error "expected 60 nets across the seams, found [llength $found]" }
  return $found
}
