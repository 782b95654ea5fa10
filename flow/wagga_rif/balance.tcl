# ============================================================================
# balance.tcl : subtree and offset balance on the routed top
# ============================================================================
# Every register of the strip sits behind one clock gate or one tap's free
# buffer, and each partition's clock pin behind one last buffer of the
# partition trunk. On the routed top the subtrees behind those cells are
# brought to one aim, each round on the wires of the round before.
#
# Two knobs move a subtree: whole balance buffers at its driving cell's
# clock input (about 27 ps for the first, which drives a clock cell, and
# 17 ps for each further one in the chain), and the driving cell's size,
# which reaches a few picoseconds either way. The aim is the time that
# leaves the largest miss smallest when each subtree takes the number of
# buffers whose size range lies nearest it. Aiming at the latest subtree
# instead left subtrees 10 to 20 ps early at their smallest size, where one
# more buffer would overshoot and no size is slower (build r8: means 594.6
# to 624.0 ps at SS, 58 subtrees).

# The subtrees: each clock gate and each tap's free buffer of the strip
proc subtree_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match strip_free_* $name] || \
        ([string match ICG* [[$inst getMaster] getName]] && [string match "$::slice_unit*" $name]) || \
        ([string match ICG* [[$inst getMaster] getName]] && [lindex [split $name .] 0] in $::centre_units)} {
      set net [clock_cell_output $inst]
      if {$net ne "NULL"} {
        lappend roots $net
      }
    }
  }
  return $roots
}

proc clock_input_pin {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# Sizes of a cell's own family and threshold that the balance may choose
# from, of those that the libraries hold. The smallest sizes are left out:
# on a clock net their slow edges cost far more at SS than at FF, which
# moves the strip against the partitions between the corners.
set ::gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set ::buffer_sizes {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
proc size_choices {inst} {
  set master [[$inst getMaster] getName]
  regexp {(_ASAP7_75t_[A-Z]+)$} $master -> suffix
  set family [expr {[string match ICG* $master] ? $::gate_sizes : $::buffer_sizes}]
  set choices {}
  foreach base $family {
    if {[llength [get_lib_cells -quiet */$base$suffix]]} {
      lappend choices $base$suffix
    }
  }
  return $choices
}

# The chain of balance buffers named NAME* ahead of a driving cell, nearest
# first
proc balance_chain {driver name} {
  set chain {}
  set inst $driver
  while {1} {
    set net [[$inst findITerm [clock_input_pin $inst]] getNet]
    set upstream [$net getFirstOutput]
    if {$upstream eq "NULL" || ![string match ${name}* [[$upstream getInst] getName]]} {
      break
    }
    set inst [$upstream getInst]
    lappend chain $inst
  }
  return $chain
}

# Latency of a chain of COUNT balance buffers
proc chain_delay {count first step} {
  return [expr {$count == 0 ? 0.0 : $first + ($count - 1) * $step}]
}

# Each subtree's mean on a sample, and the means at the slowest and the
# quickest size of its driving cell, which is then put back
proc subtree_reach {roots scene name} {
  set reach {}
  foreach root $roots {
    set sample [tap_sample $root 16]
    set driver [[$root getFirstOutput] getInst]
    set cell   [get_cells [$driver getName]]
    set original [[$driver getMaster] getName]
    set mean [sample_mean $sample $scene]
    set low  $mean
    set high $mean
    foreach size [size_choices $driver] {
      if {$size eq $original} {
        continue
      }
      replace_cell $cell $size
      set value [sample_mean $sample $scene]
      set low  [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
    }
    replace_cell $cell $original
    lappend reach [list $mean $low $high [llength [balance_chain $driver $name]]]
  }
  return $reach
}

# Picks the aim and each subtree's change of buffers (from taking out its
# whole chain up to LIMIT more). A subtree's miss at an aim is the distance
# to the nearest size range that a count reaches; each buffer moved counts
# 1 ps against it, so that no buffer goes in for less. Returns the aim, the
# largest miss and the counts.
proc subtree_plan {reach first step limit} {
  set from [expr {floor([tcl::mathfunc::min {*}[lmap entry $reach {lindex $entry 1}]])}]
  set to   [expr {ceil([tcl::mathfunc::max {*}[lmap entry $reach {lindex $entry 2}]]) + ($limit > 0 ? $first : 0)}]
  set best {}
  for {set aim $from} {$aim <= $to} {set aim [expr {$aim + 0.25}]} {
    set worst 0.0
    set moved 0
    set counts {}
    foreach entry $reach {
      lassign $entry mean low high chain
      set pick 0
      set pick_cost Inf
      set pick_miss 0.0
      for {set count [expr {-$chain}]} {$count <= $limit} {incr count} {
        set shift [expr {[chain_delay [expr {$chain + $count}] $first $step] - [chain_delay $chain $first $step]}]
        set lo [expr {$low + $shift}]
        set hi [expr {$high + $shift}]
        set miss [expr {$aim < $lo ? $lo - $aim : ($aim > $hi ? $aim - $hi : 0.0)}]
        set cost [expr {$miss + abs($count)}]
        if {$cost < $pick_cost} {
          set pick $count
          set pick_cost $cost
          set pick_miss $miss
        }
      }
      lappend counts $pick
      set worst [expr {max($worst, $pick_miss)}]
      incr moved [expr {abs($pick)}]
    }
    set score [expr {$worst + 0.01 * $moved}]
    if {![llength $best] || $score < [lindex $best 0] - 1e-6} {
      set best [list $score $aim $worst $counts]
    }
  }
  return [lrange $best 1 end]
}

# Whole balance buffers in or out at each subtree's clock input, to the aim
# that the plan picks
proc coarse_subtree_balance {roots scene name buffer step} {
  set reach [subtree_reach $roots $scene $name]
  lassign [subtree_plan $reach $::balance_step $step 3] aim worst counts
  set added 0
  set removed 0
  foreach root $roots count $counts {
    set driver [[$root getFirstOutput] getInst]
    if {$count > 0} {
      set place [$driver getLocation]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins [$driver getName]/[clock_input_pin $driver]] \
          -location [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]] \
          -buffer_name $name -net_name $name
        incr added
      }
    } elseif {$count < 0} {
      # The chain's far end goes first, so that the buffer next to the
      # cell, sized in the rounds before, stays
      set chain [balance_chain $driver $name]
      set gone [lmap inst [lrange $chain end+[expr {$count + 1}] end] {$inst getName}]
      if {[llength $gone]} {
        remove_balance_buffers $gone
        incr removed [llength $gone]
      }
    }
  }
  set means [lmap entry $reach {lindex $entry 0}]
  puts [format "clock: %d subtrees %.1f to %.1f ps, aim %.1f ps (largest miss %.1f ps), %d balance buffers in, %d out" \
    [llength $roots] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $aim $worst $added $removed]
}

# Each subtree's driving cell, and the balance buffer next to it, get the
# size that brings the subtree's sample nearest the aim that sizes alone
# can reach best
proc size_subtree_balance {roots scene name} {
  set reach [subtree_reach $roots $scene $name]
  lassign [subtree_plan $reach $::balance_step $::chain_step 0] aim worst
  set samples [lmap root $roots { tap_sample $root 16 }]
  set resized 0
  set after {}
  foreach root $roots sample $samples {
    set driver [[$root getFirstOutput] getInst]
    set cells [list $driver]
    set chain [balance_chain $driver $name]
    if {[llength $chain]} {
      lappend cells [lindex $chain 0]
    }
    foreach cell $cells {
      set original [[$cell getMaster] getName]
      set best $original
      set best_cost [expr {abs([sample_mean $sample $scene] - $aim)}]
      foreach size [size_choices $cell] {
        replace_cell [get_cells [$cell getName]] $size
        set cost [expr {abs([sample_mean $sample $scene] - $aim)}]
        if {$cost < $best_cost - 0.5} {
          set best $size
          set best_cost $cost
        }
      }
      replace_cell [get_cells [$cell getName]] $best
      if {$best ne $original} {
        incr resized
      }
    }
    lappend after [sample_mean $sample $scene]
  }
  set means [lmap entry $reach {lindex $entry 0}]
  puts [format "clock: %d subtrees %.1f to %.1f ps, aim %.1f ps, %d cells resized, then %.1f to %.1f ps" [llength $roots] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $aim $resized \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}

# Balance buffers out. The cells on the net that survives each removal
# neither move nor change, so the round would not route that net again if
# it kept the wire of one of the two nets that it joins: such a wire goes
# here, and the round's routes reach the net as one whose pins changed. On
# build b13 no joined net had kept a wire.
proc remove_balance_buffers {names} {
  if {![llength $names]} {
    return
  }
  set block [ord::get_db_block]
  set pins {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock: no balance buffer $name to take out"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] ni $names} {
          lappend pins [list [[$other getInst] getName] [[$other getMTerm] getName]]
        }
      }
    }
  }
  remove_buffers {*}$names
  set cleared 0
  foreach pin [lsort -unique $pins] {
    lassign $pin name terminal
    set net [[[$block findInst $name] findITerm $terminal] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "clock: [llength $names] balance buffers out, $cleared joined nets to route again"
}
