# ============================================================================
# trunks.tcl : the top's two clock trunks, placed by script
# ============================================================================
# core_clk enters at the centre of the north edge and splits at once: the
# partitions' core_clk pins take the raw clock, and the strip's registers
# take the clock behind the core clock mux, which passes scan_clk4 in test.
# Each side gets a trunk of its own, a binary tree of fixed buffers in the
# strip's free rows (root, then 2, 4 and 8 taps), each buffer at the
# midpoint of the pins or taps that it serves, so that every branch of one
# trunk has the same buffers and the same length of wire. The partition
# trunk ends at the eight clock pins. The strip trunk ends at one tap a
# slice, over the slice's own registers, and the centre units get a tap of
# their own behind as many buffers. The tree builder then builds only the
# local trees below the strip's taps and behind the clock gates.

set ::trunk_buffer     BUFx12f_ASAP7_75t_R
# Rows counted down from the top of the core: the partition trunk, then the
# strip trunk, both in the rows that no strip region takes
set ::partition_trunk_row 2
set ::strip_trunk_row     4

proc trunk_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] $row]
  }
  return [lsort -integer -index 0 -decreasing $rows]
}

# Places a new buffer on the row counted from the top, with its middle at x
# (microns), on the nearest free site; returns the instance
proc place_trunk_buffer {name x row_from_top} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set row    [lindex [trunk_rows] [expr {$row_from_top - 1}] 1]
  set box    [$row getBBox]
  set site   [[$row getSite] getWidth]
  set width  [$master getWidth]
  set origin [$box xMin]
  set x0 [expr {$origin + int(round(($x * $dbu - $width / 2.0 - $origin) / double($site))) * $site}]
  # Keep clear of trunk buffers already placed on this row
  set key row[$box yMin]
  if {![info exists ::trunk_taken($key)]} {
    set ::trunk_taken($key) {}
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $::trunk_taken($key) {
      lassign $span a b
      if {$x0 < $b && $x0 + $width > $a} {
        set x0 $b
        set moved 1
      }
    }
  }
  lappend ::trunk_taken($key) [list $x0 [expr {$x0 + $width}]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x0 [$box yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Builds a binary trunk from the net 'source' to the x positions of 'taps'
# (a power of two, sorted west to east). Returns the nets of the taps'
# buffers in the same order.
proc build_trunk {prefix source taps row} {
  set level 0
  set groups [list $taps]
  set inputs [list $source]
  while {1} {
    set next_groups {}
    set next_inputs {}
    set index 0
    foreach group $groups input $inputs {
      set x [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]
      set inst [place_trunk_buffer ${prefix}_l${level}_$index $x $row]
      set net  [trunk_net ${prefix}_l${level}_${index}_clk]
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $net
      puts [format "clock: %s level %d buffer %d at x %.2f um over %d taps" $prefix $level $index $x [llength $group]]
      if {[llength $group] > 1} {
        set half [expr {[llength $group] / 2}]
        lappend next_groups [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
        lappend next_inputs $net $net
      } else {
        lappend next_inputs $net
      }
      incr index
    }
    if {![llength $next_groups]} {
      return $next_inputs
    }
    set groups $next_groups
    set inputs $next_inputs
    incr level
  }
}

proc iterm_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The partition trunk: from the core_clk port's net to the partitions' pins
proc build_partition_trunk {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [partitions] {
    set iterm [$inst findITerm core_clk]
    lappend pins [list [iterm_x $iterm] $iterm]
  }
  set pins [lsort -real -index 0 $pins]
  set source [[lindex $pins 0 1] getNet]
  foreach entry $pins {
    [lindex $entry 1] disconnect
  }
  set taps [build_trunk partition_trunk $source [lmap entry $pins { lindex $entry 0 }] $::partition_trunk_row]
  foreach net $taps entry $pins {
    [lindex $entry 1] connect $net
  }
  return $taps
}

# The strip trunk: from the core clock mux's output to one tap a slice and
# one for the centre units. Every sink of the mux's net moves to the tap of
# its unit. Returns the tap nets.
proc build_strip_trunk {mux_net} {
  set groups [dict create centre {}]
  set others {}
  foreach iterm [$mux_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[regexp "^$::slice_unit\(\[0-9\]+\)\\." $name -> port]} {
      dict lappend groups $port $iterm
      continue
    }
    set unit [lindex [split $name .] 0]
    if {$unit in $::centre_units} {
      dict lappend groups centre $iterm
    } else {
      lappend others $iterm
    }
  }
  set centres {}
  foreach group [concat [lsort -integer [lsearch -all -inline -not [dict keys $groups] centre]] centre] {
    set xs [lmap iterm [dict get $groups $group] { iterm_x $iterm }]
    dict set centres $group [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  }
  # Sinks of no unit, such as the lockup latches at the ends of the strip's
  # chains, go to the nearest tap
  foreach iterm $others {
    set x [iterm_x $iterm]
    set best centre
    dict for {group centre_x} $centres {
      if {abs($centre_x - $x) < abs([dict get $centres $best] - $x)} {
        set best $group
      }
    }
    dict lappend groups $best $iterm
  }
  foreach iterms [dict values $groups] {
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
  set slices {}
  for {set port 0} {$port < $::ports} {incr port} {
    lappend slices [dict get $centres $port]
  }
  set taps [build_trunk strip_trunk $mux_net $slices $::strip_trunk_row]

  # The centre units' tap hangs from the trunk's root through as many
  # buffers as a slice tap, over the centre units
  set root_inst {}
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} {
      set root_inst [$iterm getInst]
    }
  }
  set input [[$root_inst findITerm Y] getNet]
  set levels [expr {int(round(log($::ports) / log(2)))}]
  for {set level 1} {$level <= $levels} {incr level} {
    set inst [place_trunk_buffer strip_trunk_centre_l$level [dict get $centres centre] $::strip_trunk_row]
    set net  [trunk_net strip_trunk_centre_l${level}_clk]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    set input $net
  }
  set taps [concat $taps [list $input]]
  set ::free_nets {}
  foreach group [concat [lsort -integer [lsearch -all -inline -not [dict keys $groups] centre]] centre] tap $taps {
    hang_group $group $tap [dict get $groups $group]
  }
  return $taps
}

# A tap takes its group's clock gates directly, and its free registers
# behind one buffer of their own at their centroid, so that every register
# of the group sits behind one cell and a local tree like the gated ones
proc hang_group {group tap iterms} {
  set gates {}
  set free {}
  foreach iterm $iterms {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend free $iterm
    }
  }
  foreach iterm $gates {
    $iterm connect $tap
  }
  if {[llength $free]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm $free {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set master [[ord::get_db] findMaster $::trunk_buffer]
    set inst [odb::dbInst_create $block $master strip_free_$group]
    set net  [trunk_net strip_free_${group}_clk]
    [$inst findITerm A] connect $tap
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    foreach iterm $free {
      $iterm connect $net
    }
    lappend ::free_nets $net
  }
  puts [format "clock: strip tap %s: %d clock gates, %d free registers behind one buffer" $group [llength $gates] [llength $free]]
}

# Nets behind the clock gates, which the builder reaches only when named
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Arrivals at the strip's registers by unit, and at the partitions'
# registers through their pins, in the functional scene of the setup corner
proc report_trunk_arrivals {label} {
  set scene func_$::setup_corner
  set groups [dict create]
  dict for {pin time} [sink_arrivals core_clk $scene] {
    if {[get_property [get_property [get_pins $pin] instance] is_macro]} {
      continue
    }
    if {![regexp "^$::slice_unit\(\[0-9\]+\)\\." $pin -> group]} {
      set group centre
    }
    dict lappend groups $group $time
    dict lappend groups all $time
  }
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    puts [format "clock: %s strip %-6s mean %6.1f ps, %6.1f to %6.1f, %d registers" $label $group \
      [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  foreach inst [partitions] {
    set pin [get_pins [$inst getName]/core_clk]
    set arrival [late_core_arrival $pin]
    set slew [get_property $pin slew_max_rise]
    if {[catch {partition_mean_latency $::setup_corner $slew} behind]} {
      set behind [view_clock_latency $::partition_lib $slew]
    }
    puts [format "clock: %s partition %s pin %6.1f ps, registers %6.1f ps" $label [$inst getName] $arrival [expr {$arrival + $behind}]]
  }
}

# Mean late arrival of the edge-triggered registers behind each tap net
proc tap_means {taps scene} {
  set arrivals [sink_arrivals core_clk $scene]
  set means {}
  foreach tap $taps {
    set times {}
    foreach pin [tap_register_pins $tap] {
      if {[dict exists $arrivals $pin]} {
        lappend times [dict get $arrivals $pin]
      }
    }
    lappend means [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / double([llength $times]) : ""}]
  }
  return $means
}

# Register clock pins below a tap net, through buffers and clock gates
proc tap_register_pins {tap} {
  if {[info exists ::tap_pins([$tap getName])]} {
    return $::tap_pins([$tap getName])
  }
  set pins {}
  set pending [list $tap]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [clock_cell_output $inst]
      if {$output ne "NULL"} {
        lappend pending $output
      } else {
        lappend pins [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set ::tap_pins([$tap getName]) $pins
  return $pins
}

# Late arrival, averaged, at a sample of a tap's registers
proc tap_sample {tap count} {
  set pins [tap_register_pins $tap]
  set step [expr {max(1, [llength $pins] / $count)}]
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend sample [lindex $pins $i]
  }
  return $sample
}

proc sample_mean {pins scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
    if {[regexp {\(core_clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  if {!$count} {
    error "clock: no core_clk arrival at the sample"
  }
  return [expr {$total / $count}]
}

# Brings every tap's mean to the latest tap's. A whole number of balance
# buffers at the input of the tap's buffer comes first, at the step that one
# such buffer reads in the session (about 40 ps on placement estimates and
# 27 on extracted wires). Then the tap's buffer and the balance buffer next
# to it are each given the size, of those listed, that brings the tap's
# sample nearest the aim; a size changes the tap by a few picoseconds, so
# this takes up what a whole buffer cannot.
proc balance_taps {taps scene name buffer step sizes} {
  set samples [lmap tap $taps { tap_sample $tap 24 }]
  set means   [lmap sample $samples { sample_mean $sample $scene }]
  set aim     [tcl::mathfunc::max {*}$means]
  set added 0
  # Two rounds of whole buffers: the second counts with the step that the
  # tap's own buffers gave in the first
  set steps [lrepeat [llength $taps] $step]
  set now $means
  foreach round {1 2} {
    set counts {}
    foreach tap $taps mean $now tap_step $steps {
      set count [expr {max(0, int(floor(($aim - $mean) / $tap_step + 0.5)))}]
      set driver [[$tap getFirstOutput] getInst]
      set place [$driver getLocation]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins [$driver getName]/A] \
          -location [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]] \
          -buffer_name $name -net_name $name
        incr added
      }
      lappend counts $count
    }
    if {!$added} {
      break
    }
    estimate_parasitics_again
    set before $now
    set now [lmap sample $samples { sample_mean $sample $scene }]
    set steps [lmap a $before b $now count $counts tap_step $steps {
      expr {$count > 0 && $b > $a ? ($b - $a) / $count : $tap_step}
    }]
  }
  set tuned {}
  foreach tap $taps sample $samples {
    set driver [[$tap getFirstOutput] getInst]
    set cells [list $driver]
    set upstream [[[$driver findITerm A] getNet] getFirstOutput]
    if {$upstream ne "NULL" && [string match ${name}* [[$upstream getInst] getName]]} {
      lappend cells [$upstream getInst]
    }
    foreach cell $cells {
      set best ""
      set best_cost 1e9
      foreach size $sizes {
        replace_cell [get_cells [$cell getName]] $size
        set cost [expr {abs([sample_mean $sample $scene] - $aim)}]
        if {$cost < $best_cost} {
          set best $size
          set best_cost $cost
        }
      }
      replace_cell [get_cells [$cell getName]] $best
    }
    lappend tuned [sample_mean $sample $scene]
  }
  puts [format "clock: taps %.1f to %.1f ps, aim %.1f ps, %d balance buffers, after sizing %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $aim $added \
    [tcl::mathfunc::min {*}$tuned] [tcl::mathfunc::max {*}$tuned]]
}

# Parasitics of the session's kind once cells were added: placement
# estimates before routing, the last extraction after it (new nets keep
# estimates until the next extraction)
proc estimate_parasitics_again {} {
  if {![info exists ::routed_session] || !$::routed_session} {
    estimate_parasitics -placement
  }
}
