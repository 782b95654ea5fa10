# ============================================================================
# grade.tcl : the speed grade of the core clock
# ============================================================================
# The functional constraints of both levels source this file. RIF_GRADE, a
# Tcl variable or an environment variable, names the grade by its core
# clock in MHz (1000 or 1200), and the grade's own file sets the core period
# and the maximum delays of every core-clock port, so that the grades differ
# in nothing else. The constraints stop where no grade is named.
if {[info exists ::RIF_GRADE]} {
  set ::rif_grade $::RIF_GRADE
} elseif {[info exists ::env(RIF_GRADE)]} {
  set ::rif_grade $::env(RIF_GRADE)
} else {
  error "grade: RIF_GRADE names no grade"
}
set ::rif_grade_file [file join [file dirname [info script]] grade_$::rif_grade.tcl]
if {![file readable $::rif_grade_file]} {
  error "grade: no grade file $::rif_grade_file"
}
source $::rif_grade_file
