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

# Flops are cut into equal strips by x. Each chain runs south through the
# west half of its strip and back north through the east half, so it starts
# and ends near its ports on the north edge.
proc scan_order {flops chains} {
  set placed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]

  set total  [llength $placed]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $placed $first $last]
    set half  [expr {[llength $strip] / 2}]
    set down  [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up    [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    lappend orders [lmap item [concat $down $up] {lindex $item 0}]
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

# The scan output port takes a net of its own, driven by the lockup latch.
# Whatever tied it low before is removed once it drives nothing.
proc free_output_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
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
