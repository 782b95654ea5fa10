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

# The rounds above aim at SS alone. A subtree near the tree's root, with
# short wires and more cells on its way, then comes early at FF, where the
# cells speed up more than the wires: on build b17 the centre tap's free
# registers and the update unit's capture gate stood 15 to 20 ps ahead of
# the other subtrees at FF (means 291.5 and 294.4 ps against 305.0 to
# 318.7 ps) and in the middle at SS, which made the tree 30.1 ps wide at FF
# and 17.4 ps at SS. A cell moves a subtree about twice as far at SS as at
# FF (one more RVT buffer: 21 and 11 ps on b17), so each early subtree can
# only be traded along that slope, and the two corners' ranges meet at one
# delay for each. One buffer after the other, each on the subtree then
# earliest at FF, overshot that point: 29.2 ps at SS and 25.4 ps at FF in
# flat timing on b17 with such a round (runs/top-eco-03.rst).
#
# So the subtrees that lie more than 8 ps ahead of the median at FF (three
# at most) are changed together. Each has these choices:
# - as it is;
# - another threshold for one of its cells (driving cell and balance
#   buffers), at the same size;
# - one more balance buffer at its clock input, in any size and threshold
#   of the balance sizes, with the subtree's other cells as they are or all
#   at the lowest threshold.
# Each choice is measured on the subtree's sample at both corners, and the
# combination that leaves the wider of the two corners' ranges of subtree
# means narrowest is taken, if it narrows it by 0.5 ps or more.

# The cell's masters of the same size in each threshold that the libraries
# hold
proc threshold_choices {master} {
  regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> base
  set choices {}
  foreach flavor {R L SL} {
    if {[llength [get_lib_cells -quiet */$base$flavor]]} {
      lappend choices $base$flavor
    }
  }
  return $choices
}

# The choices of one subtree as {slow fast kind masters}, where masters
# lists {cell master} pairs and, for an added buffer, the new buffer's
# master first
proc fast_corner_choices {driver sample setup_scene hold_scene name buffer} {
  set choices [list [list [sample_mean $sample $setup_scene] [sample_mean $sample $hold_scene] keep {}]]
  set cells [lmap cell [concat [list $driver] [balance_chain $driver $name]] {$cell getName}]
  set originals [lmap cell $cells {get_property [get_cells $cell] ref_name}]
  foreach cell $cells original $originals {
    foreach master [threshold_choices $original] {
      if {$master ne $original} {
        replace_cell [get_cells $cell] $master
        lappend choices [list [sample_mean $sample $setup_scene] [sample_mean $sample $hold_scene] swap [list [list $cell $master]]]
      }
    }
    replace_cell [get_cells $cell] $original
  }
  set place [$driver getLocation]
  insert_buffer -buffer_cell $buffer -load_pins [get_pins [$driver getName]/[clock_input_pin $driver]] \
    -location [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]] \
    -buffer_name $name -net_name $name
  set new [[lindex [balance_chain $driver $name] 0] getName]
  set lowest [lmap master $originals {lindex [threshold_choices $master] end}]
  foreach masters [list $originals $lowest] {
    foreach cell $cells master $masters {
      replace_cell [get_cells $cell] $master
    }
    foreach size $::buffer_sizes {
      foreach master [threshold_choices [regsub {^BUF[^_]*} $buffer $size]] {
        replace_cell [get_cells $new] $master
        set pairs [list [list "" $master]]
        foreach cell $cells other $masters original $originals {
          if {$other ne $original} {
            lappend pairs [list $cell $other]
          }
        }
        lappend choices [list [sample_mean $sample $setup_scene] [sample_mean $sample $hold_scene] add $pairs]
      }
    }
  }
  foreach cell $cells original $originals {
    replace_cell [get_cells $cell] $original
  }
  remove_balance_buffers [list $new]
  return $choices
}

proc fast_corner_balance {roots setup_scene hold_scene name buffer} {
  set samples {}
  set slow {}
  set fast {}
  foreach root $roots {
    set sample [tap_sample $root 16]
    lappend samples $sample
    lappend slow [sample_mean $sample $setup_scene]
    lappend fast [sample_mean $sample $hold_scene]
  }
  set range [expr {max([tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow], \
                       [tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast])}]
  puts [format "clock: subtree means %.1f to %.1f ps at %s, %.1f to %.1f ps at %s" \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] $setup_scene \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $hold_scene]
  set median [lindex [lsort -real $fast] [expr {[llength $fast] / 2}]]
  set order [lsort -real -index 0 [lmap f $fast index [lsearch -all -regexp $fast .] {list $f $index}]]
  set early {}
  foreach entry $order {
    lassign $entry f index
    if {$f < $median - 8.0 && [llength $early] < 3} {
      lappend early $index
    }
  }
  if {![llength $early]} {
    puts "clock: no subtree more than 8 ps ahead of the median at $hold_scene"
    return
  }
  # The ranges of the other subtrees, and each early one's choices
  set rest_slow {}
  set rest_fast {}
  foreach s $slow f $fast index [lsearch -all -regexp $fast .] {
    if {$index ni $early} {
      lappend rest_slow $s
      lappend rest_fast $f
    }
  }
  set bounds [list [tcl::mathfunc::min {*}$rest_slow] [tcl::mathfunc::max {*}$rest_slow] \
                   [tcl::mathfunc::min {*}$rest_fast] [tcl::mathfunc::max {*}$rest_fast]]
  set tables {}
  foreach index $early {
    set driver [[[lindex $roots $index] getFirstOutput] getInst]
    lappend tables [fast_corner_choices $driver [lindex $samples $index] $setup_scene $hold_scene $name $buffer]
  }
  # Every combination of the early subtrees' choices
  set best {}
  set picks [lrepeat [llength $early] 0]
  while {1} {
    lassign $bounds slow_low slow_high fast_low fast_high
    foreach table $tables pick $picks {
      lassign [lindex $table $pick] s f
      set slow_low  [expr {min($slow_low, $s)}]
      set slow_high [expr {max($slow_high, $s)}]
      set fast_low  [expr {min($fast_low, $f)}]
      set fast_high [expr {max($fast_high, $f)}]
    }
    set wide [expr {max($slow_high - $slow_low, $fast_high - $fast_low)}]
    set score [expr {$wide + 0.01 * ($slow_high - $slow_low + $fast_high - $fast_low)}]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $wide $picks]
    }
    # The next combination
    set position 0
    while {$position < [llength $picks]} {
      lset picks $position [expr {[lindex $picks $position] + 1}]
      if {[lindex $picks $position] < [llength [lindex $tables $position]]} {
        break
      }
      lset picks $position 0
      incr position
    }
    if {$position == [llength $picks]} {
      break
    }
  }
  lassign $best score wide picks
  if {$wide > $range - 0.5} {
    puts [format "clock: no change for the fast corner narrows the wider range of subtree means (%.1f ps)" $range]
    return
  }
  set added 0
  set swapped 0
  foreach index $early table $tables pick $picks {
    lassign [lindex $table $pick] s f kind pairs
    set driver [[[lindex $roots $index] getFirstOutput] getInst]
    if {$kind eq "add"} {
      set place [$driver getLocation]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins [$driver getName]/[clock_input_pin $driver]] \
        -location [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]] \
        -buffer_name $name -net_name $name
      lset pairs 0 0 [[lindex [balance_chain $driver $name] 0] getName]
      incr added
    }
    foreach pair $pairs {
      lassign $pair cell master
      replace_cell [get_cells $cell] $master
      if {$kind ne "add" || $cell ne [lindex $pairs 0 0]} {
        incr swapped
      }
    }
    set sample [lindex $samples $index]
    set s_now [sample_mean $sample $setup_scene]
    set f_now [sample_mean $sample $hold_scene]
    puts [format "clock: %s at %s (%s): %.1f to %.1f ps at %s, %.1f to %.1f ps at %s (%.1f and %.1f ps measured)" \
      $kind [$driver getName] [join [lmap pair $pairs {join $pair " "}] ", "] [lindex $slow $index] $s $setup_scene \
      [lindex $fast $index] $f $hold_scene $s_now $f_now]
    lset slow $index $s_now
    lset fast $index $f_now
  }
  puts [format "clock: %d balance buffers in and %d thresholds changed for the fast corner, subtree means %.1f to %.1f ps at %s, %.1f to %.1f ps at %s (planned wider range %.1f ps, was %.1f ps)" \
    $added $swapped [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] $setup_scene \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $hold_scene $wide $range]
}
