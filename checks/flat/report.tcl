# ============================================================================
# report.tcl : flat timing sessions gathered into one report
# ============================================================================

lassign $argv folder report_path
set sessions [lrange $argv 2 end]

proc read_summary {path} {
  set found [dict create]
  if {![file readable $path]} {
    return $found
  }
  set text [open $path]
  while {[gets $text line] >= 0} {
    set fields [split $line \t]
    dict lappend found [lindex $fields 0] [lrange $fields 1 end]
  }
  close $text
  return $found
}

proc field {summary key {index 0}} {
  if {![dict exists $summary $key]} {
    return ""
  }
  return [lindex [dict get $summary $key] 0 $index]
}

proc path_text {summary key} {
  if {![dict exists $summary $key]} {
    return "missing"
  }
  set entry [lindex [dict get $summary $key] 0]
  if {$entry eq "none"} {
    return "no such path"
  }
  lassign $entry slack start end
  return [format "%8s ps  %s -> %s" $slack $start $end]
}

set out [open $report_path w]
set fails 0
proc emit {text} {
  puts $::out $text
  puts $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
emit "Flat timing of wagga_rif with every partition copy linked in"
emit ""
emit "Inputs (from $folder/inputs/manifest.txt):"
set manifest $folder/inputs/manifest.txt
if {[file readable $manifest]} {
  set text [open $manifest]
  while {[gets $text line] >= 0} {
    emit "  $line"
  }
  close $text
} else {
  emit "  missing"
  incr fails
}
emit ""

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
foreach session $sessions {
  set base    $folder/$session
  set summary [read_summary $base/summary.txt]
  set status  [expr {[file readable $base/status] ? [string trim [read [open $base/status]]] : "none"}]
  lassign [split $session /] grade name
  lassign [split $name _] mode corner
  set problems {}
  if {$status ne "0"} {
    lappend problems "session ended with status $status"
  }
  if {![dict exists $summary done]} {
    lappend problems "summary incomplete"
  }
  if {![file readable $base/manifest.txt] || ![file readable $manifest] ||
      [read [open $base/manifest.txt]] ne [read [open $manifest]]} {
    lappend problems "ran on other inputs than the manifest"
  }

  # The folder names the grade, and the constraints must have read it
  set read_grade [field $summary grade 0]
  if {$read_grade ne $grade} {
    lappend problems "constraints of grade [expr {$read_grade eq "" ? "none" : $read_grade}] in a session of grade $grade"
  }

  set wns  [field $summary setup 0]
  set tns  [field $summary setup 1]
  set hold [field $summary hold 0]
  foreach {name value} [list "setup WNS" $wns "hold WNS" $hold] {
    if {$value eq "" || ![string is double -strict $value]} {
      lappend problems "no $name"
    } elseif {$value < 0} {
      lappend problems "$name [format %.2f $value] ps"
    }
  }

  # The constraints must read cleanly flat. A name that matches nothing
  # there only warns, and its exception or budget is silently lost.
  set warnings {}
  if {[file readable $base/flat.log]} {
    set log [open $base/flat.log]
    set reading 0
    foreach line [split [read $log] \n] {
      if {[regexp {^flat: \S+ constraints$} $line]} {
        set reading 1
      } elseif {[regexp {^flat: } $line]} {
        set reading 0
      } elseif {$reading && [regexp -nocase {^\[?warning} $line]} {
        lappend warnings $line
      }
    }
    close $log
  }
  if {[llength $warnings]} {
    lappend problems "[llength $warnings] warnings while the constraints were read"
  }

  set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
  if {[llength $problems]} {
    incr fails
  }
  emit [format "%s  grade %s, mode %s, corner %s (%s)" $verdict $grade $mode $corner $base]
  emit [format "  %-24s %s" "setup WNS, TNS" [expr {$wns eq "" ? "missing" : "$wns ps, $tns ps"}]]
  emit [format "  %-24s %s" "hold WNS" [expr {$hold eq "" ? "missing" : "$hold ps"}]]
  emit [format "  %-24s %s" "failing endpoints" [expr {[dict exists $summary failing] ? "[field $summary failing 0] setup, [field $summary failing 1] hold" : "missing"}]]
  emit [format "  %-24s %s" "worst setup" [path_text $summary worst_setup]]
  emit [format "  %-24s %s" "worst hold" [path_text $summary worst_hold]]
  emit [format "  %-24s %s" "boundary setup" [path_text $summary boundary_setup]]
  emit [format "  %-24s %s" "boundary hold" [path_text $summary boundary_hold]]
  emit [format "  %-24s %s" "top setup" [path_text $summary top_setup]]
  foreach key [lsort [dict keys $summary pin_setup_*]] {
    emit [format "  %-24s %s" "pins [string range $key 10 end]" [path_text $summary $key]]
  }
  emit [format "  %-24s %s" "scan_en setup" [path_text $summary scan_en_setup]]
  emit [format "  %-24s %s" "scan_en hold" [path_text $summary scan_en_hold]]
  emit [format "  %-24s %s" "unannotated drivers" [expr {[dict exists $summary unannotated] ? [field $summary unannotated 0] : "missing"}]]
  foreach problem $problems {
    emit "  fail: $problem"
  }
  foreach line [lrange $warnings 0 9] {
    emit "  constraints: $line"
  }
  if {$status ne "0" || ![dict exists $summary done]} {
    set log [open $base/flat.log]
    foreach line [split [read $log] \n] {
      if {[regexp {^(Error|flat: )} $line]} {
        emit "  log: $line"
      }
    }
    close $log
    # The next run retries a session that stopped
    file delete $base/summary.txt
  }
  emit ""
}

emit [format "flat timing: %d of %d sessions failed" $fails [llength $sessions]]
close $out
exit [expr {$fails ? 1 : 0}]
