# ============================================================================
# report.tcl : IR drop of both levels against the limit
# ============================================================================

lassign $argv dir report_path
set grades [lrange $argv 2 end]
source checks/ir/settings.tcl
set problems {}
if {[llength $grades] == 0} {
  lappend problems "no grade named"
}

proc read_result {path} {
  set values [dict create]
  if {![file readable $path]} {
    return $values
  }
  set text [open $path]
  while {[gets $text line] >= 0} {
    if {[regexp {^(\S+)\s+(.*\S)\s*$} $line -> key value]} {
      dict set values $key $value
    }
  }
  close $text
  return $values
}

# A missing or unparsed figure counts as a failure, never as a zero
proc figure {name values key} {
  if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
    lappend ::problems "$name has no figure $key"
    return ""
  }
  return [dict get $values $key]
}

proc text_field {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : "missing"}]
}

foreach grade $grades {
  foreach level {rif_port wagga_rif} {
    foreach case {func shift} {
      set name $grade/${level}_$case
      set result($name) [read_result [file join $dir $name result.txt]]
      if {[dict size $result($name)] == 0} {
        lappend problems "$name has no result"
      } elseif {![dict exists $result($name) grade] || [dict get $result($name) grade] ne $grade} {
        lappend problems "$name was run at grade [expr {[dict exists $result($name) grade] ? [dict get $result($name) grade] : "none"}]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Drop table
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Static IR drop of Wagga-RIF, top and partition added, in % of $ir(supply_volts) V"
lappend lines ""
lappend lines "The sum adds the worst drop of each level. The top's drop at the partitions' pins is shown beside it."
lappend lines ""
lappend lines [format "%-6s %-6s %-6s %-5s %8s %8s %10s %8s %8s  %s" grade case scale rail top "at pins" partition sum limit result]
set failed 0
foreach grade $grades {
  foreach case {func shift} {
    set top_name  $grade/wagga_rif_$case
    set port_name $grade/rif_port_$case
    foreach rail {VDD VSS} {
      set top  [figure $top_name $result($top_name) ${rail}_drop_pct]
      set port [figure $port_name $result($port_name) ${rail}_drop_pct]
      set pins [figure $top_name $result($top_name) ${rail}_pins_pct]
      if {$top eq "" || $port eq "" || $pins eq ""} {
        lappend lines [format "%-6s %-6s %-6s %-5s %8s %8s %10s %8s %8.1f  %s" \
          $grade $case $ir($case,scale) $rail - - - - $ir(limit_pct) FAIL]
        set failed 1
        continue
      }
      set sum [expr {$top + $port}]
      set verdict [expr {$sum <= $ir(limit_pct) ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        set failed 1
      }
      lappend lines [format "%-6s %-6s %-6s %-5s %8.3f %8.3f %10.3f %8.3f %8.1f  %s" \
        $grade $case $ir($case,scale) $rail $top $pins $port $sum $ir(limit_pct) $verdict]
    }
  }
}

# ----------------------------------------------------------------------------
# Runs behind the figures
# ----------------------------------------------------------------------------
lappend lines ""
lappend lines "Run of [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC on these inputs, copied at its start (copy, sha256 prefix, source)"
set manifest [file join $dir inputs manifest.txt]
if {[file readable $manifest]} {
  set text [open $manifest]
  foreach line [split [string trim [read $text]] \n] {
    lappend lines "  $line"
  }
  close $text
} else {
  lappend problems "no input manifest"
}

foreach grade $grades {
  foreach level {rif_port wagga_rif} {
    foreach case {func shift} {
      set values $result($grade/${level}_$case)
      lappend lines ""
      set period [text_field $values period_ps]
      lappend lines "${level} $case at grade $grade[expr {$period eq "none" ? ", shift clocks only" : ", core_clk period $period ps"}]"
      lappend lines [format "  %-12s %s" routed [text_field $values routed]]
      lappend lines [format "  %-12s %s" parasitics [text_field $values parasitics]]
      lappend lines [format "  %-12s %s" activity [text_field $values activity]]
      lappend lines [format "  %-12s %s mW, %s mW after scaling by %s, SRAMs %s mW" power \
        [text_field $values power_mw] [text_field $values scaled_mw] [text_field $values scale] [text_field $values sram_mw]]
      foreach rail {VDD VSS} {
        set line [format "  %-12s %s mV, worst at %s" $rail [text_field $values ${rail}_drop_mv] [text_field $values ${rail}_worst]]
        if {[dict exists $values ${rail}_pins_pct]} {
          append line [format ", %s %% at the partitions' pins" [dict get $values ${rail}_pins_pct]]
        }
        lappend lines $line
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Basis
# ----------------------------------------------------------------------------
lappend lines ""
foreach grade $grades {
  lappend lines "At grade $grade each SRAM draws $ir(func,sram_mw,$grade) mW in func and $ir(shift,sram_mw,$grade) mW in shift, where every SRAM is disabled."
}
lappend lines "The kit's SRAM model is typical-only, so the figures are estimates; they are also estimates wherever 'routed' is no."
lappend lines "Each partition copy draws its own level's power, scaled, at its supply pins."
lappend lines "Rates propagated through the logic are held to one transition a cycle, the most that zero-delay logic makes."
lappend lines "A layout before its clock tree drives each clock from one cell, so its worst cell can be that driver."
lappend lines "In shift the five groups' edges are 2 ns apart, so at most one group's flops switch on one edge. Static IR takes the"
lappend lines "average power over the 10 ns shift period, which counts every group's switching."

foreach problem $problems {
  lappend lines "ERROR $problem"
  set failed 1
}
lappend lines ""
lappend lines [expr {$failed ? "IR FAIL" : "IR PASS"}]

set file [open $report_path w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit $failed
