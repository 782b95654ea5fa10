# ============================================================================
# setup_goal.tcl : the top's setup margin in func at SS
# ============================================================================

# Arguments: grade, goal in ps, folder of the grade's func SS session. One
# line is printed, and the exit status is 1 unless the goal is met.
lassign $argv grade goal session
set item "setup goal $grade func SS"

proc fail {text} {
  puts "FAIL $::item  $text  $::session"
  exit 1
}

if {![string is double -strict $goal]} {
  fail "no goal for grade $grade"
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
set summary [dict create]
if {[file readable $session/summary.txt]} {
  set text [open $session/summary.txt]
  while {[gets $text line] >= 0} {
    set fields [split $line \t]
    dict lappend summary [lindex $fields 0] [lrange $fields 1 end]
  }
  close $text
}

# The first line of a key, or nothing
proc entry {key} {
  return [expr {[dict exists $::summary $key] ? [lindex [dict get $::summary $key] 0] : ""}]
}

set status [expr {[file readable $session/status] ? [string trim [read [open $session/status]]] : "none"}]
if {$status ne "0" || ![dict exists $summary done]} {
  fail "no finished session"
}
if {[entry mode] ne "func" || [entry corner] ne "SS"} {
  fail "not a func SS session"
}

# The session must have read this grade's constraints and period
set read_grade [lindex [entry grade] 0]
if {$read_grade ne $grade} {
  fail "constraints of grade '$read_grade'"
}
set grade_file constraints/grade_$grade.tcl
if {![file readable $grade_file]} {
  fail "no grade file $grade_file"
}
source $grade_file
set period ""
if {[dict exists $summary clock_mean]} {
  foreach line [dict get $summary clock_mean] {
    lassign $line clock mean value
    if {$clock eq "core_clk"} {
      set period $value
    }
  }
}
if {$period eq "" || abs($period - $::core_period) > 0.05} {
  fail "core_clk period '$period' ps, $::core_period ps expected"
}

# ----------------------------------------------------------------------------
# Goal
# ----------------------------------------------------------------------------
# The top's own paths and every path through a partition pin. Paths wholly
# inside a partition are the partition's, held to 0 ps by its sign-off.
set worst ""
foreach key {top_setup boundary_setup} {
  lassign [entry $key] slack start end
  if {![string is double -strict $slack]} {
    fail "no $key path ('$slack')"
  }
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $start $end]
  }
}
lassign $worst slack start end
set verdict [expr {$slack >= $goal ? "PASS" : "FAIL"}]
puts [format "%s %s  %+.2f ps, +%s ps at least  %s -> %s  %s" $verdict $item $slack $goal $start $end $session]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
