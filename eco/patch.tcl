# ============================================================================
# patch.tcl : gate-level patch of LOG_STATUS in each slice
# ============================================================================

# ----------------------------------------------------------------------------
# Registers of the base
# ----------------------------------------------------------------------------
# Registers keep their RTL name ahead of the synthesis suffix. The database
# escapes the brackets of a bit.
proc index_registers {} {
  array unset ::register
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      set ::register([string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]]) $inst
    }
  }
}

proc register {name} {
  if {![info exists ::register($name)]} {
    error "eco: no register $name in the base"
  }
  return $::register($name)
}

proc register_output {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Nets of one signal
# ----------------------------------------------------------------------------
# Every net that carries the signal of NET through buffers, hold cells and
# inverters, with its parity against NET
proc signal_nets {net} {
  set found [list [list $net 0]]
  set pending $found
  set seen [dict create [$net getName] 1]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] kind]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $seen [$output getName]]} {
        continue
      }
      dict set seen [$output getName] 1
      set next [list $output [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
      lappend found $next
      lappend pending $next
    }
  }
  return $found
}

proc net_distance {net x y} {
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [inst_point [$iterm getInst]] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# The net nearest a point that carries NET's signal, inverted or not. An
# inverter is added beside the point where no such net exists.
proc literal {net inverted point} {
  lassign $point x y
  set best ""
  set best_distance 1e18
  set other ""
  set other_distance 1e18
  foreach entry [signal_nets $net] {
    lassign $entry candidate parity
    set distance [net_distance $candidate $x $y]
    if {$parity == $inverted} {
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    } elseif {$distance < $other_distance} {
      set other $candidate
      set other_distance $distance
    }
  }
  # A net of the right sense that ends far away is often a register's own
  # output with few loads, which a long wire would slow beyond the slew
  # limit (0.34 ns at one gate in the first run): a near net of the other
  # sense and an inverter serve then
  set reach [dbu 40]
  if {$best ne "" && ($best_distance <= $reach || $other eq "" || $other_distance >= $best_distance)} {
    if {$best_distance > $reach} {
      puts [format "eco: %s taken %.1f um away" [$best getName] [microns $best_distance]]
    }
    return $best
  }
  return [add_gate INVx1 [list A $other] $point]
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# A gate of the base's threshold beside a point, driving a new net of its
# own name
proc add_gate {cell pins point {name ""}} {
  set block [ord::get_db_block]
  if {$name eq ""} {
    set name [format "%s_%d" $::eco_prefix [incr ::eco_count]]
  }
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "eco: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block ${name}_y]
  [$inst findITerm [expr {[string match SDFH* $cell] ? "QN" : "Y"}]] connect $output
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $output
}

# ----------------------------------------------------------------------------
# Scan position
# ----------------------------------------------------------------------------
# The cell that drives a register's subtree: a clock gate or a tap's free
# buffer of the strip
proc subtree_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: no subtree above [$inst getName]"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master] || [string match strip_free_* [$cell getName]]} {
      return $cell
    }
    if {![string match BUF* $master]} {
      error "eco: [$cell getName] ($master) above [$inst getName] is no clock buffer"
    }
    set net [[$cell findITerm A] getNet]
  }
}

# The chain's flops in order, from the chain order file of the base
proc read_chains {path} {
  set chains {}
  set order {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain } $line]} {
      if {[llength $order]} {
        lappend chains $order
      }
      set order {}
    } elseif {[regexp {^[0-9]+ (\S+) SI QN$} $line -> name]} {
      lappend order $name
    }
  }
  close $file
  lappend chains $order
  return $chains
}

# The last flop of the run of a chain, behind one subtree driver, that holds
# the register named
proc group_end {chains name} {
  set block [ord::get_db_block]
  set target [[register $name] getName]
  foreach order $chains {
    set at [lsearch -exact $order $target]
    if {$at < 0} {
      continue
    }
    set driver [subtree_driver [$block findInst $target]]
    set end $at
    while {$end + 1 < [llength $order] && \
           [subtree_driver [$block findInst [lindex $order [expr {$end + 1}]]]] eq $driver} {
      incr end
    }
    return [$block findInst [lindex $order $end]]
  }
  error "eco: $name is on no chain"
}

# The new flops go between the group's last flop and whatever the chain
# reached next, behind the hold cells that the base put on that hop
proc stitch_after {last flops} {
  set next [scan_next_load [[$last findITerm QN] getNet]]
  if {![llength $next]} {
    error "eco: the chain ends at [$last getName]"
  }
  lassign $next inst pin
  set iterm [$inst findITerm $pin]
  set hop [$iterm getNet]
  $iterm disconnect
  set previous $hop
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $iterm connect $previous
  puts "eco: [llength $flops] flops between [$last getName] and [$inst getName]/$pin"
}

# ----------------------------------------------------------------------------
# One slice
# ----------------------------------------------------------------------------
# status_clear <= rst & addressed & write & offset == 0x07 & data[4]
# status_read   = selected & ~write & offset == 0x05
# loss          = event_valid & (drop | ur) & every entry kept
# lost         <= rst & (loss | (status_clear ? unread : lost))
# unread       <= rst & (loss | (unread & ~status_read))
# return_out_data[4:0] takes status_read & {lost, entry_valid} as one more
# OR term: the base read multiplexer gives 0 at offset 0x05.
proc patch_slice {slice chains} {
  set p $::slice_unit$slice
  set ::eco_prefix eco_${p}
  set ::eco_count 0
  set block [ord::get_db_block]

  set at_select [inst_point [register $p.selected]]
  set at_log    [inst_point [register $p.entry_valid\[0\]]]
  set at_free   [inst_point [register $p.log_free\[0\]]]

  # Registers, beside the last flop of the log registers' group
  set last  [group_end $chains $p.log_free\[0\]]
  set clock [[$last findITerm CLK] getNet]
  set enable [[$last findITerm SE] getNet]
  set at_last [inst_point $last]
  set flops {}
  foreach name {status_clear lost unread} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] "$p.$name\$_SDFF_PP0_"]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $enable
    set output [odb::dbNet_create $block "$p.$name"]
    [$inst findITerm QN] connect $output
    lassign $at_last x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
    lappend flops $inst
    set ::register($p.$name) $inst
  }
  stitch_after $last $flops

  # Registered clear, decoded like the other write masks
  set access u_core_access
  set reset  [literal [register_output u_core_reset_sync.rst_n] 1 $at_free]
  set bits {}
  for {set k 0} {$k < 3} {incr k} {
    lappend bits [lindex {A B C} $k] [literal [register_output $access.access_port\[$k\]] [expr {($slice >> $k) & 1}] $at_free]
  }
  set port  [add_gate AND4x1 [concat $bits [list D [literal [register_output $access.access_valid] 1 $at_free]]] $at_free]
  set low   [add_gate AND5x1 [list A [literal [register_output $access.access_write] 1 $at_free] \
                                   B [literal [register_output $access.access_data\[4\]] 1 $at_free] \
                                   C [literal [register_output $access.access_offset\[0\]] 1 $at_free] \
                                   D [literal [register_output $access.access_offset\[1\]] 1 $at_free] \
                                   E [literal [register_output $access.access_offset\[2\]] 1 $at_free]] $at_free]
  set high  [add_gate AND3x1 [list A [literal [register_output $access.access_offset\[3\]] 0 $at_free] \
                                   B [literal [register_output $access.access_offset\[4\]] 0 $at_free] \
                                   C [literal [register_output $access.access_offset\[5\]] 0 $at_free]] $at_free]
  set clear [add_gate AND4x1 [list A $port B $low C $high D $reset] $at_free]
  [[register $p.status_clear] findITerm D] connect $clear

  # Read strobe of LOG_STATUS, from the port's own access register
  set found [add_gate NOR3x1 [list A [register_output $p.selected] \
                                   B [register_output $p.offset\[0\]] \
                                   C [register_output $p.offset\[2\]]] $at_select]
  set zeros [add_gate AND5x1 [list A [register_output $p.write] \
                                   B [register_output $p.offset\[1\]] \
                                   C [register_output $p.offset\[3\]] \
                                   D [register_output $p.offset\[4\]] \
                                   E [register_output $p.offset\[5\]]] $at_select]
  set strobe [add_gate AND2x2 [list A $found B $zeros] $at_select]

  # A denial with every entry kept, from the registers' inverted outputs.
  # The event registers start the counters' adders, the top's longest
  # paths, so their one new load stands beside them: with it 29 um away,
  # flat timing at SS fell to +50.6 ps on u_slice1's count[0].
  set at_event [inst_point [register $p.event_valid]]
  set quiet  [add_gate AO21x1 [list A1 [register_output $p.event_data\[0\]] \
                                    A2 [register_output $p.event_data\[1\]] \
                                    B  [register_output $p.event_valid]] $at_event]
  set absent [add_gate OR4x1 [list A [register_output $p.entry_valid\[0\]] \
                                   B [register_output $p.entry_valid\[1\]] \
                                   C [register_output $p.entry_valid\[2\]] \
                                   D [register_output $p.entry_valid\[3\]]] $at_log]
  set denied [add_gate NOR2x1 [list A $absent B $quiet] $at_log]
  set loss [add_gate AND5x1 [list A $denied \
                                  B [register_output $p.log_free\[0\]] \
                                  C [register_output $p.log_free\[1\]] \
                                  D [register_output $p.log_free\[2\]] \
                                  E [register_output $p.log_free\[3\]]] $at_log]

  # lost and the losses not yet read
  set cleared [register_output $p.status_clear]
  set kept [add_gate OAI22x1 [list A1 $cleared B1 [literal $cleared 1 $at_log] \
                                   A2 [register_output $p.unread] B2 [register_output $p.lost]] $at_log]
  [[register $p.lost] findITerm D] connect [add_gate OA21x2 [list A1 $kept A2 $loss B $reset] $at_log]
  set unread [add_gate NOR2x1 [list A [register_output $p.unread] B $strobe] $at_log]
  [[register $p.unread] findITerm D] connect [add_gate OA21x2 [list A1 $unread A2 $loss B $reset] $at_log]

  # One OR term at each of return_out_data[4:0]
  for {set k 0} {$k < 5} {incr k} {
    set flop [register $p.return_out_data\[$k\]]
    set at [inst_point $flop]
    set value [expr {$k < 4 ? [literal [register_output $p.entry_valid\[$k\]] 1 $at] : [literal [register_output $p.lost] 1 $at]}]
    set pin [$flop findITerm D]
    set before [$pin getNet]
    $pin disconnect
    $pin connect [add_gate AO21x1 [list A1 $strobe A2 $value B $before] $at]
  }
  puts "eco: $p patched, $::eco_count gates"
}

# ----------------------------------------------------------------------------
# Rounds of change
# ----------------------------------------------------------------------------
# As the flow's rounds, but every cell of the base stays where it stands,
# resized or not: the repairs keep each cell's footprint, so only new cells
# are legalized. Nets of new, resized and rewired cells are routed again.
proc eco_route {round} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::places_before $name]} {
      if {[dict get $::places_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed $inst
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $round, [llength $changed] cells new or changed, [dict size $touched] nets rerouted"

  global_route -end_incremental
  detailed_route -output_drc [stage_path 1_eco $round.drc.rpt] -verbose 0
  global_connect
  extract_wires [stage_path 1_eco $round.spef]
}
