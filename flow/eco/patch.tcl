# Candidate driver pins of the nets that the patch may reuse, one list for each reused function
proc eco_candidates {} {
  set candidates {}
  foreach cell $::eco_cells {
    foreach {pin reference} [lindex $cell 2] {
      if {[lindex $reference 0] eq "pins"} {
        lappend candidates [lrange $reference 1 end]
      }
    }
  }
  foreach register $::eco_registers {
    foreach {pin reference} [lindex $register 4] {
      if {[lindex $reference 0] eq "pins"} {
        lappend candidates [lrange $reference 1 end]
      }
    }
  }
  foreach rewire $::eco_rewires {
    if {[lindex $rewire 2 0] eq "pins"} {
      lappend candidates [lrange [lindex $rewire 2] 1 end]
    }
  }
  return $candidates
}
