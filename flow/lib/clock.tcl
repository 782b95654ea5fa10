# ============================================================================
# clock.tcl : macro clock pins taken ahead of the register tree
# ============================================================================

proc macro_insts {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# The macros' clock pins leave the tree before it is built, so that the
# builder neither balances them with the registers nor puts them on a macro
# tree of their own. The net they were on is returned.
proc detach_macro_clocks {insts pin} {
  set net ""
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
  }
  return $net
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {![string match SDF* $cell] && ![string match DFF* $cell]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / max($count, 1)}]
}

# Nets of the ungated tree under a root net: the root and every net that
# buffers drive from it, gates and registers left out
proc buffer_tree_nets {root} {
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [$iterm getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [get_ports [$bterm getName]]
  }
  return ""
}

# The ungated tree net whose arrival, with the wire to the pin priced at an
# estimate per um, lies nearest the aim
proc nearest_tree_net {nets x y aim wire_ps_per_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set best  ""
  set best_cost 1e9
  foreach net $nets {
    set driver [net_driver_pin $net]
    if {$driver eq ""} {
      continue
    }
    set arrival [get_property $driver arrival_max_rise]
    set distance 0.0
    set driver_iterm [$block findITerm [get_full_name $driver]]
    if {$driver_iterm ne "NULL"} {
      lassign [$driver_iterm getAvgXY] found dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    }
    set cost [expr {abs($arrival + $distance * $wire_ps_per_um - $aim)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# Each macro clock pin gets a buffer of its own beside it, fed from the
# ungated tree net that brings the pin nearest the mean register arrival
# less the advance. The buffer's delay and the wire to it are first taken
# from estimates, then each round moves the aim by the error measured.
proc attach_macro_clocks {insts pin root advance buffer buffer_delay wire_ps_per_um {rounds 4}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set nets   [buffer_tree_nets $root]
  set target [expr {[mean_register_arrival] - $advance}]

  set buffers {}
  set aims {}
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ tag
    set buf [odb::dbInst_create $block $master clock_advance_$tag]
    set out [odb::dbNet_create $block clock_advance_${tag}_net]
    [$buf findITerm Y] connect $out
    $iterm connect $out
    $buf setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buf setPlacementStatus PLACED
    lappend buffers $buf
    lappend aims [expr {$target - $buffer_delay}]
  }

  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts buf $buffers aim $aims {
      lassign [[$inst findITerm $pin] getAvgXY] found x y
      set net [nearest_tree_net $nets $x $y $aim $wire_ps_per_um]
      set input [$buf findITerm A]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
    }
    estimate_parasitics -placement
    set next {}
    foreach inst $insts aim $aims {
      set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
      lappend next [expr {$aim - ($arrival - $target)}]
    }
    set aims $next
  }

  foreach inst $insts buf $buffers {
    puts "clock: [$inst getName] fed from [[[$buf findITerm A] getNet] getName]"
  }
}

proc report_macro_clock_advance {insts pin} {
  set mean [mean_register_arrival]
  foreach inst $insts {
    set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
    puts [format "clock: %s at %.1f ps, %.1f ps ahead of the registers' mean %.1f ps" \
      [$inst getName] $arrival [expr {$mean - $arrival}] $mean]
  }
}
