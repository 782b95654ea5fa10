# ============================================================================
# scan.tcl : top chains 16 to 19, stitched by location
# ============================================================================

source flow/lib/scan.tcl

proc chain_ports {chain} {
  set index [expr {$::scan_first_chain + $chain}]
  list "$::chain_input\[$index\]" "$::chain_output\[$index\]"
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# The flop that a synchronizer's first stage feeds, through the inverters
# that keep the register polarity
proc next_stage {inst} {
  set pending [list [[$inst findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load   [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[regexp {^(INV|BUF)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  error "scan: no second stage behind [$inst getName]"
}

# A first stage is followed on its chain by its own second stage, so that
# its output reaches no other flop and no chain ends on it. The second
# stages are taken out of the walk and put back behind their first stages.
proc second_stages {flops} {
  set second {}
  foreach inst $flops {
    if {[string match $::sync_first_stage [$inst getName]]} {
      dict set second $inst [next_stage $inst]
    }
  }
  return $second
}

proc pair_synchronizers {order second} {
  set paired {}
  foreach inst $order {
    lappend paired $inst
    if {[dict exists $second $inst]} {
      lappend paired [dict get $second $inst]
    }
  }
  return $paired
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The strip is cut into as many spans from west to east as there are chains,
# each holding an equal share of the flops. Within a span the chain starts at
# the west end and takes the flops of one clock driver (clock entry or gate)
# in one nearest-neighbour walk before moving to the nearest next group.
proc top_scan_order {flops chains} {
  set second [second_stages $flops]
  set followers [dict values $second]
  set items {}
  foreach inst $flops {
    if {$inst in $followers} continue
    lassign [inst_center $inst] x y
    lappend items [list $inst $x $y]
  }
  set items [lsort -integer -index 1 $items]
  set share [expr {int(ceil([llength $items] / double($chains)))}]

  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set span [lrange $items [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    set groups {}
    foreach item $span {
      dict lappend groups [clock_group [lindex $item 0]] $item
    }
    lassign [lindex $span 0] first x y
    set order {}
    while {[dict size $groups]} {
      set best ""
      set best_distance 1e18
      dict for {group members} $groups {
        foreach item $members {
          set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
          if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
          }
        }
      }
      set walk [nearest_walk [dict get $groups $best] $x $y]
      dict unset groups $best
      lassign [lindex $walk end] last x y
      foreach item $walk {
        lappend order [lindex $item 0]
      }
    }
    lappend orders [pair_synchronizers $order $second]
  }
  return $orders
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A port buffer between a scan port and its chain, since the port switches
# in shift mode
proc buffer_scan_port {name net side x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer]
  set base   [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master ${base}_buffer]
  set inner  [odb::dbNet_create $block ${base}_buffered]
  if {$side eq "input"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  place_beside $buffer $x $y
  return $inner
}

# Each chain runs from its scan input through its flops to a lockup latch on
# the last flop's own clock net. The latch is open while the shift clock is
# low, so the chain leaves the top half a period after its last flop shifts.
proc top_scan_stitch {chain_file} {
  set block  [ord::get_db_block]
  set orders [top_scan_order [scan_flops] $::scan_chains]
  set lockup_master [[ord::get_db] findMaster $::lockup_master]

  set out [open $chain_file w]
  puts $out "# chain port_in port_out length; then index instance pin_in pin_out"
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set order [lindex $orders $chain]
    lassign [chain_ports $chain] in_port out_port
    set index [expr {$::scan_first_chain + $chain}]
    puts $out "chain $index $in_port $out_port [llength $order]"

    lassign [inst_center [lindex $order 0]] x y
    set previous [buffer_scan_port $in_port [port_net $in_port] input $x $y]
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_qn"]
        [$inst findITerm QN] connect $previous
      }
      puts $out "$position [$inst getName] SI QN"
      incr position
    }

    set last [lindex $order end]
    lassign [inst_center $last] x y
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$index]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$lockup findITerm Q] connect [buffer_scan_port $out_port [free_output_port $out_port] output $x $y]
    place_beside $lockup $x $y
    puts $out "lockup scan_lockup_$index D Q"
    puts "scan: chain $index holds [llength $order] flops"
  }
  close $out
  puts "scan: stitched $::scan_chains chains into $chain_file"
}

# ----------------------------------------------------------------------------
# Chain order file
# ----------------------------------------------------------------------------
# The chains are traced again in the database, through the hold buffers that
# repair put on them, so that the file describes the layout as it stands.
proc write_top_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set out [open $chain_file.tmp w]
  puts $out "# chain port_in port_out length; then index instance pin_in pin_out"
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lassign [chain_ports $chain] in_port out_port
    set index [expr {$::scan_first_chain + $chain}]
    set flops {}
    set net [[$block findBTerm $in_port] getNet]
    while 1 {
      set next [scan_next_load $net]
      if {![llength $next]} {
        close $out
        error "scan: chain $index breaks after [llength $flops] flops"
      }
      lassign $next inst pin
      if {$pin eq "D"} {
        break
      }
      lappend flops [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
    if {![scan_reaches_port [[$inst findITerm Q] getNet] $out_port]} {
      close $out
      error "scan: chain $index does not reach $out_port"
    }
    puts $out "chain $index $in_port $out_port [llength $flops]"
    set position 0
    foreach flop $flops {
      puts $out "$position $flop SI QN"
      incr position
    }
    puts $out "lockup [$inst getName] D Q"
    puts "scan: chain $index holds [llength $flops] flops"
  }
  close $out
  file rename -force $chain_file.tmp $chain_file
}
