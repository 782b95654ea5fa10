# ============================================================================
# scan.tcl : scan flop swap, stitching by location, chain order
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each DFFHQNxN becomes SDFHxN of the same threshold, on the same nets and
# under the same name. SE goes to the scan enable port and SI stays open
# until the chains are stitched after a first placement.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [[$block findBTerm $::scan_enable] getNet]

  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no scan twin of $master"
    }

    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: swapped $count flops"
  return $count
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The instance that drives a flop's clock pin: a clock gate, or the clock
# entry for flops on the ungated clock
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Nearest neighbour walk from a start point through placed items {inst x y}
proc nearest_walk {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item inst x y
  }
  return $order
}

# Flops behind one clock gate share most of their clock path, so a chain
# takes each gate's flops in one run and pays the skew between branches
# only where it passes from one gate to the next. Groups go whole to the
# shortest chain, largest first. Each chain starts at the north edge and
# walks from flop to nearest flop, finishing one group before the next.
proc scan_order {flops chains} {
  set groups {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    dict lappend groups [clock_group $inst] [list $inst $x $y]
  }
  set sizes {}
  dict for {group items} $groups {
    lappend sizes [list $group [llength $items]]
  }

  set lengths [lrepeat $chains 0]
  set members [lrepeat $chains {}]
  foreach entry [lsort -integer -decreasing -index 1 $sizes] {
    lassign $entry group size
    set shortest 0
    for {set chain 1} {$chain < $chains} {incr chain} {
      if {[lindex $lengths $chain] < [lindex $lengths $shortest]} {
        set shortest $chain
      }
    }
    lset lengths $shortest [expr {[lindex $lengths $shortest] + $size}]
    lset members $shortest [concat [lindex $members $shortest] [list $group]]
  }

  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {[$die xMin] + ($chain + 0.5) * [$die dx] / $chains}]
    set y [$die yMax]
    set pending [lindex $members $chain]
    set order {}
    while {[llength $pending]} {
      # Next group: the one whose nearest flop lies closest
      set best 0
      set best_distance 1e18
      set index 0
      foreach group $pending {
        foreach item [dict get $groups $group] {
          set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        incr index
      }
      set group [lindex $pending $best]
      set pending [lreplace $pending $best $best]
      set walk [nearest_walk [dict get $groups $group] $x $y]
      lassign [lindex $walk end] last x y
      foreach item $walk {
        lappend order [lindex $item 0]
      }
    }
    lappend orders $order
  }
  return $orders
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# Removes a net that nothing reads, with the tie cells and buffers that
# drove it, walking back as long as their inputs are left unread too
proc sweep_unread_net {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        return
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# The scan output port takes a net of its own, driven by the lockup latch.
# Synthesis tied the port low through a buffer, and those cells are removed
# once they drive nothing.
proc free_output_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    sweep_unread_net $old
  }
  set net [odb::dbNet_create $block [string map {[ _ ] {}} $name]_lockup]
  $bterm connect $net
  return $net
}

proc scan_clock_net {} {
  # The net that the clock entry drives from the shift clock port
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $::scan_clock] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set mux [$iterm getInst]
      foreach out [$mux getITerms] {
        if {[$out isOutputSignal]} {
          return [$out getNet]
        }
      }
    }
  }
  error "scan: no clock entry behind $::scan_clock"
}

proc scan_stitch {chain_file} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set orders [scan_order [scan_flops] $::scan_chains]
  set clock  [scan_clock_net]
  set lockup_master [$db findMaster $::lockup_master]

  set out [open $chain_file w]
  puts $out "# chain port_in port_out length; then index instance pin_in pin_out"
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set order [lindex $orders $chain]
    set in_port  "$::scan_in\[$chain\]"
    set out_port "$::scan_out\[$chain\]"
    puts $out "chain $chain $in_port $out_port [llength $order]"

    set previous [port_net $in_port]
    set index 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_qn"]
        [$inst findITerm QN] connect $previous
      }
      puts $out "$index [$inst getName] SI QN"
      incr index
    }

    # The lockup latch is open while the shift clock is low, so the chain
    # leaves the partition half a period after the last flop shifts
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect $clock
    [$lockup findITerm Q] connect [free_output_port $out_port]
    lassign [inst_center [lindex $order end]] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    puts $out "lockup scan_lockup_$chain D Q"
  }
  close $out
  puts "scan: stitched $::scan_chains chains into $chain_file"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The chains are traced afresh in the database, from each scan input port
# through the buffers and inverter pairs that repair put on them, so that
# the order file describes the layout as it stands and a broken chain stops
# the stage. A scan input reached through an odd number of inverters is not
# the one that was stitched.
proc scan_next_load {net} {
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$parity == 0 && [string match SDFH* $master] && $pin eq "SI"} {
        return [list $inst SI]
      }
      if {$parity == 0 && [string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        return [list $inst D]
      }
      if {[regexp {^(BUF|HB|INV)} $master kind]} {
        set next [expr {$kind eq "INV" ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $next]
          }
        }
      }
    }
  }
  return {}
}

proc scan_reaches_port {net port} {
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {$parity == 0 && [$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] kind]} {
        set next [expr {$kind eq "INV" ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $next]
          }
        }
      }
    }
  }
  return 0
}

proc write_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set out [open $chain_file.tmp w]
  puts $out "# chain port_in port_out length; then index instance pin_in pin_out"
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set in_port  "$::scan_in\[$chain\]"
    set out_port "$::scan_out\[$chain\]"
    set flops {}
    set net [[$block findBTerm $in_port] getNet]
    while 1 {
      set next [scan_next_load $net]
      if {![llength $next]} {
        close $out
        error "scan: chain $chain breaks after [llength $flops] flops"
      }
      lassign $next inst pin
      if {$pin eq "D"} {
        break
      }
      lappend flops [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
    set lockup $inst
    if {![scan_reaches_port [[$lockup findITerm Q] getNet] $out_port]} {
      close $out
      error "scan: chain $chain does not reach $out_port"
    }
    puts $out "chain $chain $in_port $out_port [llength $flops]"
    set index 0
    foreach flop $flops {
      puts $out "$index $flop SI QN"
      incr index
    }
    puts $out "lockup [$lockup getName] D Q"
    puts "scan: chain $chain holds [llength $flops] flops"
  }
  close $out
  file rename -force $chain_file.tmp $chain_file
}
