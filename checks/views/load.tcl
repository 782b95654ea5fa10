# ============================================================================
# load.tcl : one hand-off view read in a session of its own
# ============================================================================

set level   $::env(VIEWS_LEVEL)
set what    $::env(VIEWS_WHAT)
set kit     $::env(VIEWS_KIT)
set out     $::env(VIEWS_OUT)
set netlist $::env(VIEWS_NETLIST)
set top     wagga_rif

set result [open $out.tmp w]
set failed 0
proc pass {text} {
  puts $::result "PASS $::level $::what: $text"
  puts "views: PASS $text"
}
proc fail {text} {
  puts $::result "FAIL $::level $::what: $text"
  puts "views: FAIL $text"
  incr ::failed
}
proc need {path} {
  if {![file readable $path]} {
    error "views: cannot read $path"
  }
}

# The log between these lines must hold no warning or error
proc begin_read {name} {
  puts "views: begin $name"
}
proc end_read {name} {
  puts "views: end $name"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Kit and netlist
# ----------------------------------------------------------------------------
proc read_kit_libs {corner} {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty $::kit/lib/${group}_${vt}_$corner.lib
    }
  }
  read_liberty $::kit/lib/fakeram_256x128.lib
}

proc read_kit_lefs {} {
  read_lef $::kit/lef/asap7_tech_1x.lef
  foreach vt {L R SL} {
    read_lef $::kit/lef/asap7sc7p5t_$vt.lef
  }
  read_lef $::kit/lef/fakeram_256x128.lef
}

# The netlist of a level, linked against the kit and, at the top, the
# partition's abstract and functional SS view
proc load_netlist {corner} {
  need $::netlist
  read_kit_lefs
  read_kit_libs $corner
  if {$::level eq $::top} {
    need $::env(VIEWS_PARTITION_LEF)
    need $::env(VIEWS_PARTITION_LIB)
    read_lef $::env(VIEWS_PARTITION_LEF)
    read_liberty $::env(VIEWS_PARTITION_LIB)
  }
  begin_read netlist
  read_verilog $::netlist
  link_design $::level
  end_read netlist
}

# Ports of the linked netlist: {name direction}
proc netlist_ports {} {
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  return $ports
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
if {$what eq "lef"} {
  # Abstract
  set lef $::env(VIEWS_LEF)
  set def $::env(VIEWS_DEF)
  need $lef
  need $def
  read_lef $kit/lef/asap7_tech_1x.lef
  begin_read lef
  read_lef $lef
  end_read lef

  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "views: $lef has no macro $level"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "macro class [$master getType], BLOCK expected"
  }

  # Outline against the final layout's die
  set text [open $def]
  set die {}
  while {[gets $text line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    } elseif {[string match COMPONENTS* $line]} {
      break
    }
  }
  close $text
  if {![llength $die] || ![info exists def_units]} {
    error "views: no DIEAREA or UNITS in $def"
  }
  lassign $die x0 y0 x1 y1
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set die_width  [expr {double($x1 - $x0) / $def_units}]
  set die_height [expr {double($y1 - $y0) / $def_units}]
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail [format "size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
  } else {
    pass [format "size %.3f x %.3f um equals the die" $width $height]
  }

  # Expected side and layers of every signal pin, and of the supply pins
  set w [$master getWidth]
  set h [$master getHeight]
  set sides {}
  set bad_side {}
  set bad_layer {}
  set supply_layers {}
  set centre_pins {}
  set order {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set touched {}
    set xs {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend layers $layer
        if {[$box xMin] <= 0} { lappend touched west }
        if {[$box xMax] >= $w} { lappend touched east }
        if {[$box yMin] <= 0} { lappend touched south }
        if {[$box yMax] >= $h} { lappend touched north }
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      }
    }
    set layers [lsort -unique $layers]
    set touched [lsort -unique $touched]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply_layers $name $layers
      continue
    }
    if {$level eq $top} {
      if {[regexp {^hdr(\d)_} $name -> port]} {
        set side south
        dict lappend order south,$port {*}$xs
      } elseif {[regexp {^(vrd|cpl)(\d)_} $name -> kind port]} {
        set side north
        dict lappend order north,$port {*}$xs
      } elseif {$name in {core_clk rst_core_n}} {
        set side north
        lappend centre_pins [list $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
      } else {
        set side west
      }
      set allowed [expr {$side eq "west" ? {M4 M6} : {M5}}]
    } else {
      set side [expr {[string match hdr_* $name] ? "south" : "north"}]
      set allowed {M3 M5}
    }
    dict incr sides $side
    if {$touched ne [list $side]} {
      lappend bad_side "$name ($touched)"
    }
    foreach layer $layers {
      if {$layer ni $allowed} {
        lappend bad_layer "$name ($layer)"
      }
    }
  }
  if {[llength $bad_side]} {
    fail "[llength $bad_side] pins off their side: [lrange $bad_side 0 9]"
  } else {
    pass "pins by side: $sides"
  }
  if {[llength $bad_layer]} {
    fail "[llength $bad_layer] pins on another layer: [lrange $bad_layer 0 9]"
  } else {
    pass "signal pins on their layers"
  }

  # Ports in order from west to east along both edges, and the clock and
  # reset at the centre of the north edge
  if {$level eq $top} {
    foreach edge {south north} {
      set previous -1
      for {set port 0} {$port < 8} {incr port} {
        if {![dict exists $order $edge,$port]} {
          fail "no pins of port $port on the $edge edge"
          continue
        }
        set xs [dict get $order $edge,$port]
        if {[tcl::mathfunc::min {*}$xs] <= $previous} {
          fail "pins of port $port on the $edge edge overlap those of port [expr {$port - 1}]"
        }
        set previous [tcl::mathfunc::max {*}$xs]
      }
    }
    if {$::failed == 0} {
      pass "header, verdict and completion pins in port order"
    }
    foreach entry $centre_pins {
      lassign $entry name x
      set offset [microns [expr {abs($x - $w / 2.0)}]]
      if {$offset > 10.0} {
        fail [format "%s is %.1f um from the centre of the north edge" $name $offset]
      }
    }
    if {[llength $centre_pins] != 2} {
      fail "[llength $centre_pins] of core_clk and rst_core_n found"
    }
  }

  # Supply pins and obstructions
  set supply_expected [expr {$level eq $top ? {M8 M9} : {M6}}]
  set before $::failed
  foreach net {VDD VSS} {
    if {![dict exists $supply_layers $net]} {
      fail "no $net pin"
      continue
    }
    foreach layer $supply_expected {
      if {$layer ni [dict get $supply_layers $net]} {
        fail "$net has no pin shape on $layer"
      }
    }
  }
  if {$::failed == $before} {
    pass "supply pins [dict keys $supply_layers] with shapes on $supply_expected"
  }

  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    dict set blocked [$layer getName] [expr {[dict exists $blocked [$layer getName]] ?
      [dict get $blocked [$layer getName]] + ([$box getDX] * double([$box getDY])) : [$box getDX] * double([$box getDY])}]
  }
  set before $::failed
  set highest [expr {$level eq $top ? 7 : 6}]
  for {set metal 1} {$metal <= $highest} {incr metal} {
    if {![dict exists $blocked M$metal]} {
      fail "no obstruction on M$metal"
    } elseif {[dict get $blocked M$metal] < 0.99 * $w * double($h)} {
      fail [format "obstruction on M%d covers %.1f%% of the outline" $metal [expr {100 * [dict get $blocked M$metal] / ($w * double($h))}]]
    }
  }
  if {$::failed == $before} {
    pass "obstructions on M1 to M$highest over the outline, layers [lsort [dict keys $blocked]]"
  }

} elseif {$what eq "liberty"} {
  # Timing view against the netlist's ports
  set lib $::env(VIEWS_LIB)
  need $lib
  need $::env(VIEWS_PORTS)
  set ports {}
  set text [open $::env(VIEWS_PORTS)]
  while {[gets $text line] >= 0} {
    dict set ports [lindex $line 0] [lindex $line 1]
  }
  close $text
  begin_read [file tail $lib]
  read_liberty $lib
  end_read [file tail $lib]
  set name ""
  set handle [open $lib]
  while {$name eq "" && [gets $handle line] >= 0} {
    regexp {^\s*library\s*\(\s*"?([^")\s]+)} $line -> name
  }
  close $handle
  if {[llength [get_lib_cells -quiet $name/$level]] != 1} {
    error "views: [file tail $lib] has no cell $level"
  }

  # Buses stand beside their bits
  set pins {}
  foreach pin [get_lib_pins -quiet $name/$level/*] {
    dict set pins [get_property $pin name] [get_property $pin direction]
  }
  set missing {}
  set wrong {}
  dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
      lappend missing $port
    } elseif {[dict get $pins $port] ne $direction} {
      lappend wrong "$port ([dict get $pins $port])"
    }
  }
  set extra {}
  foreach pin [dict keys $pins] {
    if {![dict exists $ports $pin] && ![llength [dict filter $ports key "$pin\\\[*"]]} {
      lappend extra $pin
    }
  }
  if {[llength $missing] || [llength $wrong] || [llength $extra]} {
    fail "[file tail $lib]: [llength $missing] ports missing [lrange $missing 0 4],\
      [llength $wrong] of another direction [lrange $wrong 0 4], [llength $extra] extra [lrange $extra 0 4]"
  } else {
    pass "[file tail $lib]: cell $level with all [dict size $ports] ports of the netlist"
  }

} elseif {$what eq "netlist"} {
  # Netlist
  load_netlist SS
  set leaves [get_cells -hierarchical *]
  set unknown {}
  foreach cell $leaves {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    if {[llength [get_lib_cells -quiet */[get_property $cell ref_name]]] == 0} {
      lappend unknown [get_property $cell ref_name]
    }
  }
  set unknown [lsort -unique $unknown]
  if {[llength $unknown]} {
    fail "[llength $unknown] masters without a view: [lrange $unknown 0 9]"
  } else {
    pass "[llength $leaves] cells linked, every master with a timing view"
  }
  set physical [get_cells -quiet -hierarchical -filter "ref_name =~ FILLER* || ref_name =~ DECAP* || ref_name =~ TAPCELL*" *]
  if {[llength $physical]} {
    fail "[llength $physical] fill, decap or tap cells in the netlist"
  }
  set expected [expr {$level eq $top ? 8 : 4}]
  set srams [expr {$level eq $top ? "rif_port" : "fakeram_256x128"}]
  set found [llength [get_cells -quiet -filter "ref_name == $srams" *]]
  if {$found != $expected} {
    fail "$found instances of $srams, $expected expected"
  } else {
    pass "$found instances of $srams"
  }
  set ports [open $out.ports w]
  dict for {port direction} [netlist_ports] {
    puts $ports [list $port $direction]
  }
  close $ports
  pass "[dict size [netlist_ports]] ports"

} elseif {$what eq "spef"} {
  # Parasitics of one corner
  set corner $::env(VIEWS_CORNER)
  set spef $::env(VIEWS_SPEF)
  need $spef
  load_netlist $corner
  begin_read [file tail $spef]
  read_spef $spef
  end_read [file tail $spef]
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set counts {}
  set names {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      lappend counts $count
    } elseif {$line ne "" && [llength $line] == 1} {
      lappend names $line
    }
  }
  if {[llength $counts] != 2} {
    error "views: the annotation report has no driver counts: $text"
  }

  # A driver counts only where its net has loads
  set nets [get_nets -quiet -of_objects [get_pins -quiet $names]]
  foreach port [get_ports -quiet $names] {
    lappend nets {*}[get_nets -quiet [get_full_name $port]]
  }
  set missing {}
  foreach net $nets {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend missing [get_full_name $net]
    }
  }
  if {[llength $missing]} {
    fail "[file tail $spef]: [llength $missing] loaded nets without parasitics: [lrange $missing 0 4]"
  } else {
    pass "[file tail $spef]: every loaded net annotated ([join $counts { and }] unannotated or partial drivers without loads)"
  }

} elseif {$what eq "sdc"} {
  # Constraints of one mode
  set sdc $::env(VIEWS_SDC)
  need $sdc
  load_netlist SS
  begin_read [file tail $sdc]
  read_sdc $sdc
  end_read [file tail $sdc]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set expected [lsort $::env(VIEWS_CLOCKS)]
  if {$clocks ne $expected} {
    fail "[file tail $sdc]: clocks $clocks, $expected expected"
  } else {
    pass "[file tail $sdc]: clocks $clocks"
  }

  # The functional constraints of a grade carry its core period
  set period [expr {[info exists ::env(VIEWS_PERIOD)] ? $::env(VIEWS_PERIOD) : ""}]
  if {$period ne ""} {
    set core [get_clocks -quiet core_clk]
    set found [expr {[llength $core] ? [get_property $core period] : "none"}]
    if {![string is double -strict $found] || abs($found - $period) > 0.05} {
      fail "[file tail $sdc]: core_clk period $found ps, $period ps expected"
    } else {
      pass "[file tail $sdc]: core_clk period $found ps"
    }
  }
} else {
  error "views: no check named $what"
}

puts $result "done $level $what"
close $result
file rename -force $out.tmp $out
puts "views: $level $what, $failed failed"
