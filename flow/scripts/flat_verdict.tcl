# the findings on a list of slacks in ps, as name value pairs: a slack that is negative, or that is
# no number (no path was found, or a figure could not be read), is a finding
proc flat_verdict {slacks} {
  if {![llength $slacks] || [llength $slacks] % 2} {
    return [list "no slacks given: '$slacks'"]
  }
  set findings {}
  foreach {name value} $slacks {
    if {![string is double -strict $value]} {
      lappend findings "$name is '$value'"
    } elseif {$value < 0} {
      lappend findings [format "%s is %.1f ps" $name $value]
    }
  }
  return $findings
}
