# ============================================================================
# report.tcl : level figures against their limits
# ============================================================================

# Arguments: report path, flat timing folder, the grade whose sessions give
# the clock figures, then LEVEL=FILE pairs for the netlists (netlist:LEVEL)
# and layout figures (layout:LEVEL)
set report_path   [lindex $argv 0]
set flat_root     [lindex $argv 1]
set flat_grade    [lindex $argv 2]
set flat_folder   [file join $flat_root $flat_grade]
set sessions      {func_SS func_FF shift_SS shift_FF}
set offset_clocks {func core_clk shift {}}
set inputs        [dict create]
foreach pair [lrange $argv 3 end] {
  if {![regexp {^([a-z]+:[a-z_]+)=(.+)$} $pair -> key path]} {
    error "figures: cannot read the argument $pair"
  }
  dict set inputs $key $path
}

source checks/figures/limits.tcl
source checks/targets.tcl

set out [open $report_path w]
set fails 0
proc emit {text} {
  puts $::out $text
  puts $text
}

proc judge {ok item figure limit source} {
  if {$ok eq "report"} {
    set verdict "----"
  } elseif {$ok} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr ::fails
  }
  emit [format "%-4s  %-40s %-28s %-20s %s" $verdict $item $figure $limit $source]
}

proc input {key} {
  if {![dict exists $::inputs $key]} {
    error "figures: no input $key"
  }
  return [dict get $::inputs $key]
}

# A setting of the flow, read as text so that the script needs no layout tool
proc setting {level name} {
  set text [open flow/$level/setup.tcl]
  set value ""
  while {[gets $text line] >= 0} {
    if {[regexp "^\\s*set ::$name\\s+(\\S+)" $line -> value]} {
      break
    }
  }
  close $text
  if {$value eq ""} {
    error "figures: flow/$level/setup.tcl sets no $name"
  }
  return $value
}

emit "Level figures of wagga_rif"
emit ""
emit "Clock figures come from the flat timing runs at grade $flat_grade in $flat_folder, which read:"
set manifest $flat_root/inputs/manifest.txt
if {[file readable $manifest]} {
  set text [open $manifest]
  while {[gets $text line] >= 0} {
    emit "  $line"
  }
  close $text
} else {
  emit "  no manifest"
}
emit ""
emit [format "%-4s  %-40s %-28s %-20s %s" "" figure value limit input]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
proc slvt_share {level} {
  set path [input netlist:$level]
  if {![file readable $path]} {
    judge 0 "SLVT share $level" "no netlist" "35% at most" $path
    return
  }
  set counts [dict create L 0 R 0 SL 0]
  set text [open $path]
  while {[gets $text line] >= 0} {
    if {![regexp {^\s*(\S+)_ASAP7_75t_(L|R|SL)\s+\S} $line -> cell vt]} {
      continue
    }
    set physical 0
    foreach pattern $::limit(physical_cells) {
      if {[string match $pattern $cell]} {
        set physical 1
      }
    }
    if {!$physical} {
      dict incr counts $vt
    }
  }
  close $text
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    judge 0 "SLVT share $level" "no cells read" "" $path
    return
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  judge [expr {$share <= $::limit(slvt_pct)}] "SLVT share $level" \
    [format "%.1f%% of %d cells" $share $cells] [format "%.0f%% at most" $::limit(slvt_pct)] $path
  foreach {vt name} {R RVT L LVT} {
    judge report "$name share $level" \
      [format "%.1f%% of %d cells" [expr {100.0 * [dict get $counts $vt] / $cells}] $cells] "none set" $path
  }
}

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------
proc read_figures {path} {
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

proc utilization {} {
  set path    [input layout:rif_port]
  set figures [read_figures $path]
  set source  [expr {[dict exists $::inputs def:rif_port] ? [input def:rif_port] : $path}]
  set target  $::limit(utilization_pct)
  set spread  $::target(utilization_tolerance)
  set limit   [format "%.1f%% +- %.1f" $target $spread]
  if {![dict exists $figures done] || ![dict exists $figures utilization]} {
    judge 0 "partition utilization" "not measured" $limit $source
    return
  }
  lassign [lindex [dict get $figures utilization] 0] share used core macros
  judge [expr {abs($share - $target) <= $spread}] "partition utilization" \
    [format "%.2f%% (%.0f of %.0f um2)" $share $used $core] $limit $source
}

proc channels {} {
  set path    [input layout:wagga_rif]
  set figures [read_figures $path]
  set source  [expr {[dict exists $::inputs def:wagga_rif] ? [input def:wagga_rif] : $path}]
  set limit   [format "0 to %.0f um" $::limit(channel_um)]
  if {![dict exists $figures done] || ![dict exists $figures channel]} {
    judge 0 "channel width" "not measured" $limit $source
    return
  }
  foreach entry [dict get $figures channel] {
    lassign $entry width west east overlap
    set ok [expr {$width >= 0 && $width <= $::limit(channel_um) && $overlap > 0}]
    judge $ok "channel $west | $east" [format "%.2f um" $width] $limit $source
  }
}

# ----------------------------------------------------------------------------
# Clock figures from flat timing
# ----------------------------------------------------------------------------
# Latencies count from the top's clock port, flat, so a partition's figures
# include the top's tree up to its clock pin. The strip's tree and each
# partition's tree are judged on their own spread. Their offset is the mean
# arrival of every partition register after the strip's mean, both kept to
# the 0.1 ps of the summaries so that the offset row adds up as printed.
proc clock_figures {} {
  set skew_limit(top)       [setting wagga_rif clock_max_skew]
  set skew_limit(partition) [setting rif_port clock_max_skew]
  set offset_limit          $::target(clock_offset_ps)
  foreach session $::sessions {
    set path $::flat_folder/$session/summary.txt
    set summary [read_figures $path]
    if {![dict exists $summary done]} {
      judge 0 "clock figures $session" "no complete flat run" "" $path
      continue
    }
    set grade [expr {[dict exists $summary grade] ? [lindex [dict get $summary grade] 0 0] : "none"}]
    if {$grade ne $::flat_grade} {
      judge 0 "clock figures $session" "grade $grade" "grade $::flat_grade" $path
      continue
    }
    set clocks {}
    set levels [dict create]
    foreach entry [dict get $summary clock] {
      lassign $entry clock level count low mean high
      set group [expr {$level eq "top" ? "top" : "partition"}]
      dict lappend levels [list $clock $group] [list $level $count $low $mean $high]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
    }

    set offsets [dict create]
    foreach clock $clocks {
      set means [dict create]
      foreach group {top partition} {
        if {![dict exists $levels [list $clock $group]]} {
          continue
        }
        set rows [dict get $levels [list $clock $group]]
        set low  [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
        set high [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]]
        set count [tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]]
        set weighted [tcl::mathop::+ {*}[lmap row $rows {expr {[lindex $row 1] * [lindex $row 3]}}]]
        set mean [expr {round(10.0 * $weighted / $count) / 10.0}]
        set skew [tcl::mathfunc::max {*}[lmap row $rows {expr {[lindex $row 4] - [lindex $row 2]}}]]
        set name [expr {$group eq "top" ? "top" : "each partition"}]
        judge report "insertion $clock $group $session" \
          [format "%.1f ps (%.1f to %.1f)" $mean $low $high] "none set" $path
        judge [expr {$skew <= $skew_limit($group)}] "skew $clock $name $session" \
          [format "%.1f ps, %d flops" $skew $count] "$skew_limit($group) ps, tree bound" $path
        dict set means $group $mean
      }
      if {[dict size $means] == 2} {
        set offset [expr {[dict get $means partition] - [dict get $means top]}]
        judge [expr {abs($offset) <= $offset_limit}] "offset $clock partition - top $session" \
          [format "%+.1f ps (%.1f - %.1f)" $offset [dict get $means partition] [dict get $means top]] \
          [format "%g ps either way" $offset_limit] $path
        dict set offsets $clock $offset
      }
    }
    set mode [lindex [split $session _] 0]
    foreach clock [dict get $::offset_clocks $mode] {
      if {![dict exists $offsets $clock]} {
        judge 0 "offset $clock partition - top $session" "not measured" \
          [format "%g ps either way" $offset_limit] $path
      }
    }

    if {![dict exists $summary clock_mean]} {
      judge 0 "port skew $session" "no clock measured" "" $path
      continue
    }
    set periods [dict create]
    foreach entry [dict get $summary clock_mean] {
      lassign $entry clock mean period count
      dict set periods $clock $period
    }
    set port_entries [expr {[dict exists $summary port_skew] ? [dict get $summary port_skew] : {}}]
    foreach entry $port_entries {
      lassign $entry clock off count inst
      set bar [expr {max($::limit(port_skew_share) * [dict get $periods $clock], $::limit(port_skew_least_ps))}]
      judge [expr {$off <= $bar}] "port skew $clock $session" \
        [format "%.1f ps, %d flops" $off $count] [format "%.0f ps" $bar] "$path ($inst)"
    }
    if {[llength $port_entries] == 0} {
      judge 0 "port skew $session" "no port register found" "" $path
    }
  }
}

foreach step {{slvt_share rif_port} {slvt_share wagga_rif} utilization channels clock_figures} {
  if {[catch $step message]} {
    judge 0 "$step" "stopped" "" [lindex [split $::errorInfo \n] 0]
    puts stderr $::errorInfo
  }
}

emit ""
emit [format "level figures: %d failed" $fails]
close $out
exit [expr {$fails ? 1 : 0}]
