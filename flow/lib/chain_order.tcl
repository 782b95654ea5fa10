# ============================================================================
# chain_order.tcl : scan chain order traced from a final database
# ============================================================================

set source    $::env(CHAIN_SOURCE)
set order     $::env(CHAIN_ORDER)
set partition [expr {[info exists ::env(CHAIN_PARTITION)] ? $::env(CHAIN_PARTITION) : ""}]

foreach path [concat [list $source] $partition] {
  if {![file readable $path]} {
    error "scan: cannot read $path"
  }
}

# Kit masters by role
set flop_masters    {SDF*}
set lockup_masters  {DLL* DHL*}
set repeat_masters  {BUF* HB*}
set invert_masters  {INV*}
set gate_masters    {ICG*}
set shift_clock     {scan_clk*}

read_db $source
set block [ord::get_db_block]
set top   [$block getName]

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Netlist name of an instance: the database escapes brackets, the netlist
# does not
proc netlist_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan: [netlist_name $inst] has no pin $pin"
  }
  return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# Shift clock of a clock pin
# ----------------------------------------------------------------------------
# The ports that reach a net backwards through the clock tree, the clock
# gates (clock input only) and the clock entry, which passes both clocks
proc clock_ports {net} {
  set start [$net getName]
  if {[dict exists $::clock_cache $start]} {
    return [dict get $::clock_cache $start]
  }
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > 2000} {
      error "scan: clock of [$net getName] not found within 2000 nets"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        if {[matches $::gate_masters [master_of $driver]] && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend pending [$input getNet]
      }
    }
  }
  set ports [lsort -unique $ports]
  dict set ::clock_cache $start $ports
  return $ports
}
set ::clock_cache {}

proc shift_clock_of {net} {
  set clocks {}
  foreach port [clock_ports $net] {
    if {[string match $::shift_clock $port]} {
      lappend clocks $port
    }
  }
  return $clocks
}

# ----------------------------------------------------------------------------
# Next element of a chain
# ----------------------------------------------------------------------------
# Everything that a net reaches through repeaters and inverters and that can
# continue or end a chain: a scan input, a lockup latch, a partition's scan
# input or a scan output port. Each entry is {kind object pin parity}.
proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [master_of $inst]
      set pin    [[$iterm getMTerm] getName]
      if {[matches $::flop_masters $master] && $pin eq "SI"} {
        lappend found [list flop $inst SI $parity]
      } elseif {[matches $::lockup_masters $master] && $pin eq "D"} {
        lappend found [list lockup $inst D $parity]
      } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]} {
        lappend found [list partition $inst $pin $parity]
      } elseif {[matches $::repeat_masters $master] || [matches $::invert_masters $master]} {
        set next [expr {[matches $::invert_masters $master] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [list [$output getNet] $next]
          }
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------
# A partition's own order file, written by this script from the partition's
# final database, gives the order inside each copy
set partition_chains {}
if {$partition ne ""} {
  set file [open $partition]
  set current ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain \d+ (\S+) (\S+) group \S+ clock \S+ length \d+ lockups \d+ inverts ([01])$} \
           $line -> current out inverts]} {
      dict set partition_chains $current [dict create out $out inverts $inverts elements {}]
    } elseif {$current ne "" && [regexp {^\d+ (flop|lockup) (\S+)$} $line -> kind name]} {
      dict set partition_chains $current elements \
        [linsert [dict get $partition_chains $current elements] end [list $kind $name]]
    } else {
      close $file
      error "scan: $partition: cannot read '$line'"
    }
  }
  close $file
  if {[dict size $partition_chains] == 0} {
    error "scan: $partition holds no chains"
  }
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
set inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs [list $index $bterm]
  }
}
if {[llength $inputs] == 0} {
  error "scan: $top has no scan_in ports"
}

set chains {}
set placed {}
foreach entry [lsort -integer -index 0 $inputs] {
  lassign $entry index bterm
  set in       [$bterm getName]
  set net      [$bterm getNet]
  set elements {}
  set clocks   {}
  set inverts  0
  set out      ""
  while {$out eq ""} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "scan: $in continues into [llength $loads] elements after [llength $elements]: [lmap load $loads {lindex $load 2}]"
    }
    lassign [lindex $loads 0] kind object pin parity
    set inverts [expr {($inverts + $parity) % 2}]
    switch $kind {
      port {
        set out $pin
      }
      flop - lockup {
        set name [netlist_name $object]
        if {[dict exists $placed $name]} {
          error "scan: $name is reached twice, again from $in"
        }
        dict set placed $name 1
        lappend elements [list $kind $name]
        lappend clocks {*}[shift_clock_of [output_net $object CLK]]
        if {$kind eq "flop"} {
          set inverts [expr {1 - $inverts}]
          set net [output_net $object QN]
        } else {
          set net [output_net $object Q]
        }
      }
      partition {
        set copy [netlist_name $object]
        if {![dict exists $partition_chains $pin]} {
          error "scan: $in enters $copy at $pin, which the partition's order file lacks"
        }
        set segment [dict get $partition_chains $pin]
        foreach element [dict get $segment elements] {
          lassign $element kind name
          lappend elements [list $kind $copy/$name]
        }
        lappend clocks {*}[shift_clock_of [output_net $object scan_clk]]
        set inverts [expr {($inverts + [dict get $segment inverts]) % 2}]
        set net [output_net $object [dict get $segment out]]
      }
    }
    if {$net eq "NULL"} {
      error "scan: $in stops after [llength $elements] elements"
    }
  }

  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "scan: $in shifts on [llength $clocks] clocks: $clocks"
  }
  set clock [lindex $clocks 0]
  set group [expr {[regexp {(\d+)$} $clock -> number] ? $number : "-"}]
  set flops [llength [lsearch -all -index 0 $elements flop]]
  set lockups [llength [lsearch -all -index 0 $elements lockup]]
  lappend chains [list $index $in $out $group $clock $flops $lockups $inverts $elements]
  puts "scan: $in to $out, group $group on $clock, $flops flops, $lockups lockup latches"
}

# ----------------------------------------------------------------------------
# Order file
# ----------------------------------------------------------------------------
set file [open $order.tmp w]
puts $file "# [file tail $order] : scan chain order of $top"
puts $file "# Written by flow/lib/chain_order.tcl from [file tail $source][expr {$partition ne "" ? " and [file tail $partition]" : ""}]."
puts $file "# chain INDEX IN OUT group GROUP clock CLOCK length FLOPS lockups LATCHES inverts 0|1"
puts $file "# then each element in shift order from IN: POSITION flop|lockup INSTANCE"
foreach chain $chains {
  lassign $chain index in out group clock flops lockups inverts elements
  puts $file "chain $index $in $out group $group clock $clock length $flops lockups $lockups inverts $inverts"
  set position 0
  foreach element $elements {
    puts $file "$position [join $element { }]"
    incr position
  }
}
close $file
file rename -force $order.tmp $order
puts "scan: wrote $order, [llength $chains] chains"
