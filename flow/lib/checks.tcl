# ============================================================================
# checks.tcl : constraint, placement, macro and supply checks
# ============================================================================

set ::check_faults {}

proc check_fault {text} {
  lappend ::check_faults $text
  puts "check: FAIL $text"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every object query of the SDC is counted while it is read, so a name that
# matches nothing fails the check even where the command only warns.
set ::sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_sdc_counted {sdc} {
  set ::sdc_misses {}
  foreach query $::sdc_queries {
    rename $query ::counted_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::counted_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $::sdc_queries {
    rename ::$query {}
    rename ::counted_$query ::$query
  }
  if {$status} {
    check_fault "$sdc: $message"
  }
  foreach miss $::sdc_misses {
    check_fault "$sdc matches nothing: $miss"
  }
}

proc check_constraints {report} {
  check_setup -verbose > $report
  if {[file size $report] > 0} {
    set text [open $report]
    check_fault "check_setup:\n[read $text]"
    close $text
  }
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
proc check_legal_placement {report} {
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    check_fault "check_placement: $message"
  }
}

# Each macro lies inside the die, on the manufacturing grid, in the
# orientation given for it, and overlaps no other macro.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set grid  [expr {max(1, [$tech getManufacturingGrid])}]
  set die   [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      check_fault "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      check_fault "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      check_fault "macro $name is off the manufacturing grid at $x $y"
    }
    dict for {pattern orient} $orientations {
      if {[string match $pattern $name] && [$inst getOrient] ne $orient} {
        check_fault "macro $name is [$inst getOrient], not $orient"
      }
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        check_fault "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    check_fault "no macro found"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supplies {nets report_prefix} {
  foreach net $nets {
    if {[catch {check_power_grid -net $net -error_file $report_prefix.$net.rpt} message]} {
      check_fault "check_power_grid $net: $message"
    }
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        check_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

proc check_result {name} {
  set count [llength $::check_faults]
  if {$count} {
    puts "check: $name failed with $count faults"
    exit 1
  }
  puts "check: $name passed"
}
