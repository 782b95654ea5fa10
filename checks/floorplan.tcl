# ============================================================================
# floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

set level $::env(CHECK_LEVEL)
set def   $::env(CHECK_DEF)
set kit   $::env(CHECK_KIT)
set ::fails 0

proc result {ok item figure} {
  if {!$ok} {
    incr ::fails
  }
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure]
}

proc examples {items} {
  return [expr {[llength $items] ? ": [lrange $items 0 2]" : ""}]
}

proc limit_value {file section key} {
  set current ""
  set text [open $file]
  while {[gets $text line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> name]} {
      set current $name
    } elseif {$current eq $section && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
      close $text
      return $value
    }
  }
  close $text
  error "$file has no $key in \[$section\]"
}

# ----------------------------------------------------------------------------
# Settings and views
# ----------------------------------------------------------------------------
# The top's settings read the flow library, which takes its folders from the
# environment.
set ::env(FLOW_BLOCK) $level
set ::env(FLOW_KIT)   $kit
set ::env(FLOW_WORK)  [file dirname $def]
foreach name {PARTITION_LEF PARTITION_LIB} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
unset -nocomplain ::env(THREADS)

source checks/targets.tcl
source flow/$level/setup.tcl
set limits    signoff/$level.limits.toml
set top_layer [limit_value $limits routing top_layer]
set top_supply_layer [limit_value $limits routing top_supply_layer]

foreach path [list $def $kit/lef/asap7_tech_1x.lef] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
read_lef $kit/lef/asap7_tech_1x.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_$vt.lef
}
foreach macro $::macro_views {
  read_lef $kit/lef/$macro.lef
}
if {$level eq "wagga_rif"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "read $def"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

proc range_layers {range} {
  return [split $range -]
}

proc macros {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each pin gets the die edge that its shapes touch, its layers and its
# centre along that edge.
proc pin_places {} {
  set places {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name   [$bterm getName]
    set edge   none
    set layers {}
    set along  {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} {
        continue
      }
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMin] == [$::die yMin]} {
          set edge south
          lappend along $x
        } elseif {[$box yMax] == [$::die yMax]} {
          set edge north
          lappend along $x
        } elseif {[$box xMin] == [$::die xMin]} {
          set edge west
          lappend along $y
        } elseif {[$box xMax] == [$::die xMax]} {
          set edge east
          lappend along $y
        }
      }
    }
    if {[llength $along] == 0} {
      set along {0}
    }
    dict set places $name [list $edge [lsort -unique $layers] [lindex $along 0]]
  }
  return $places
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Pins matching the patterns, or named exactly with -names, lie on one edge
proc check_side {item places patterns edge {how -patterns}} {
  set count 0
  set wrong {}
  dict for {name place} $places {
    if {$how eq "-names" ? $name ni $patterns : ![matches $name $patterns]} {
      continue
    }
    incr count
    if {[lindex $place 0] ne $edge} {
      lappend wrong "$name ([lindex $place 0])"
    }
  }
  if {$count == 0} {
    result 0 $item "no pin matches [lrange $patterns 0 4]"
  } elseif {[llength $wrong]} {
    result 0 $item "[llength $wrong] of $count pins off the $edge edge: [lrange $wrong 0 4]"
  } else {
    result 1 $item "$count pins on the $edge edge"
  }
}

proc check_pin_layers {places top} {
  set used {}
  set above {}
  set bare {}
  dict for {name place} $places {
    foreach layer [lindex $place 1] {
      lappend used $layer
      if {[layer_level $layer] > [layer_level $top]} {
        lappend above "$name ($layer)"
      }
    }
    if {[llength [lindex $place 1]] == 0} {
      lappend bare $name
    }
  }
  set used [lsort -unique $used]
  if {[llength $bare]} {
    result 0 "pin placement" "[llength $bare] pins unplaced: [lrange $bare 0 4]"
  } else {
    result 1 "pin placement" "[dict size $places] signal pins placed"
  }
  if {[llength $above]} {
    result 0 "pin layers" "[llength $above] pins above $top: [lrange $above 0 4]"
  } else {
    result 1 "pin layers" "[join $used {, }], none above $top"
  }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
proc check_setting_layers {top} {
  set levels {}
  set names {}
  foreach name {min_layer signal_layers clock_layers pin_hor_layers pin_ver_layers} {
    if {![info exists ::$name]} {
      continue
    }
    foreach layer [set ::$name] {
      foreach end [range_layers $layer] {
        lappend levels [layer_level $end]
        lappend names $end
      }
    }
  }
  if {[llength $levels] == 0} {
    result 0 "routing settings" "no layer setting found"
    return
  }
  set lowest  [tcl::mathfunc::min {*}$levels]
  set highest [tcl::mathfunc::max {*}$levels]
  set text "M$lowest to M$highest (signal $::signal_layers, clock $::clock_layers)"
  result [expr {$highest <= [layer_level $top]}] "routing settings" "$text, top $top"
}

# Wires and supply shapes stay on their levels. Special wires of other than
# the supply nets count as signal wires.
proc check_wire_layers {top top_supply supply_only} {
  set signal_levels {}
  set supply_levels {}
  foreach net [$::block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          set layer [[$box getBlockVia] getTopLayer]
          if {$layer eq "NULL"} {
            set layer [[$box getTechVia] getTopLayer]
          }
        }
        if {$supply} {
          dict set supply_levels [$layer getRoutingLevel] 1
        } else {
          dict set signal_levels [$layer getRoutingLevel] 1
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach {layer_name} [wire_layers $wire] {
        dict set signal_levels [layer_level $layer_name] 1
      }
    }
  }
  set signal_top [expr {[dict size $signal_levels] ? [tcl::mathfunc::max {*}[dict keys $signal_levels]] : 0}]
  set supply_top [expr {[dict size $supply_levels] ? [tcl::mathfunc::max {*}[dict keys $supply_levels]] : 0}]
  if {$signal_top == 0} {
    result 1 "signal wires" "none routed yet"
  } else {
    result [expr {$signal_top <= [layer_level $top]}] "signal wires" "up to M$signal_top, top $top"
  }
  if {$supply_top == 0} {
    result 0 "supply layers" "no supply shapes"
  } else {
    result [expr {$supply_top <= [layer_level $top_supply]}] "supply layers" \
      "up to M$supply_top, top $top_supply"
  }
  set misused {}
  foreach layer $supply_only {
    if {[dict exists $signal_levels [layer_level $layer]]} {
      lappend misused $layer
    }
  }
  if {[llength $supply_only]} {
    result [expr {[llength $misused] == 0}] "supply-only layers" \
      "[expr {[llength $misused] ? "signals on [join $misused {, }]" : "no signals on [join $supply_only {, }]"}]"
  }
}

proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      lappend layers [$layer getName]
    }
  }
  return [lsort -unique $layers]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next stage of a chain behind a net, through buffers and inverters:
# {flop INST}, {lockup INST}, {partition INST BIT} or {port NAME}
proc chain_next {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match $::lockup_pattern [$master getName]] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list partition $inst $bit]
      } elseif {[is_repeater $master]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

# Follows one chain from its input port. Returns its stages in order, or
# raises an error naming the break.
proc trace_chain {in_port} {
  set bterm [$::block findBTerm $in_port]
  if {$bterm eq "NULL"} {
    error "no port $in_port"
  }
  set net    [$bterm getNet]
  set stages {}
  set limit  [llength [$::block getInsts]]
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set from [expr {[llength $stages] ? [lindex $stages end] : $in_port}]
      error "$in_port: [llength $next] successors after [lrange $from 0 1]"
    }
    set next [lindex $next 0]
    lassign $next kind inst bit
    switch $kind {
      port {
        lappend stages $next
        return $stages
      }
      flop {
        lappend stages [list flop [$inst getName]]
        set net [[$inst findITerm QN] getNet]
      }
      lockup {
        lappend stages [list lockup [$inst getName]]
        set net [[$inst findITerm Q] getNet]
      }
      partition {
        lappend stages [list partition [$inst getName] $bit]
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      }
    }
    if {[llength $stages] > $limit} {
      error "$in_port: chain does not end"
    }
  }
}

proc scan_flop_names {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Every scan flop stands in exactly one of the traced chains
proc check_flop_cover {chains} {
  set count [dict create]
  foreach stages $chains {
    foreach stage $stages {
      if {[lindex $stage 0] eq "flop"} {
        dict incr count [lindex $stage 1]
      }
    }
  }
  set all [scan_flop_names]
  set missing 0
  set twice 0
  foreach name $all {
    if {![dict exists $count $name]} {
      incr missing
    } elseif {[dict get $count $name] > 1} {
      incr twice
    }
  }
  set ok [expr {[llength $all] > 0 && $missing == 0 && $twice == 0}]
  result $ok "scan flops" "[llength $all] flops, [dict size $count] on chains, $missing on none, $twice twice"

  # Flops without a scan twin. Only those with an asynchronous reset, which
  # the reset synchronizers need, may stay off the chains.
  set plain 0
  set asynchronous 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFASR} $master]} {
      incr asynchronous
    } elseif {[regexp {^DFF} $master]} {
      incr plain
    }
  }
  result [expr {$plain == 0}] "plain flops" \
    "$plain without scan, $asynchronous with asynchronous reset left off the chains"
}

# The chain order file lists each chain's flops and its lockup latch
proc read_chain_file {path} {
  set chains {}
  set text [open $path]
  set chain -1
  while {[gets $text line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain in out length]} {
      dict set chains $chain [dict create in $in out $out length $length stages {}]
    } elseif {$chain >= 0 && [regexp {^(\d+) (\S+) SI QN$} $line -> index name]} {
      dict set chains $chain stages [concat [dict get $chains $chain stages] [list [list flop $name]]]
    } elseif {$chain >= 0 && [regexp {^lockup (\S+) D Q$} $line -> name]} {
      dict set chains $chain stages [concat [dict get $chains $chain stages] [list [list lockup $name]]]
    } else {
      close $text
      error "$path: cannot read line '$line'"
    }
  }
  close $text
  return $chains
}

proc check_partition_chains {chain_file} {
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set in  "$::scan_in\[$chain\]"
    set out "$::scan_out\[$chain\]"
    if {[catch {trace_chain $in} stages]} {
      result 0 "chain $chain" $stages
      lappend chains {}
      continue
    }
    lappend chains $stages
    set flops [llength [lsearch -all -index 0 $stages flop]]
    set last  [lindex $stages end-1]
    set end   [lindex $stages end 1]
    if {$end ne $out} {
      result 0 "chain $chain" "$in reaches $end, not $out"
    } elseif {[lindex $last 0] ne "lockup"} {
      result 0 "chain $chain" "$flops flops, ends in [lrange $last 0 1], not a lockup latch"
    } else {
      result 1 "chain $chain" "$flops flops, $in to $out through lockup [lindex $last 1]"
    }
  }
  set extra [llength [lsearch -all -regexp [lmap bterm [$::block getBTerms] {$bterm getName}] \
    "^$::scan_in\\\[(\\d+)\\\]$"]]
  result [expr {$extra == $::scan_chains}] "chain count" "$extra scan inputs, $::scan_chains chains set"
  check_flop_cover $chains

  if {$chain_file eq ""} {
    return
  }
  set listed [read_chain_file $chain_file]
  set differ {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set traced [lrange [lindex $chains $chain] 0 end-1]
    if {![dict exists $listed $chain]} {
      lappend differ "chain $chain missing"
      continue
    }
    set entry [dict get $listed $chain]
    set file_flops [llength [lsearch -all -index 0 [dict get $entry stages] flop]]
    if {$file_flops != [dict get $entry length]} {
      lappend differ "chain $chain lists $file_flops flops, header says [dict get $entry length]"
    } elseif {[dict get $entry stages] ne $traced} {
      for {set index 0} {$index < [llength $traced]} {incr index} {
        if {[lindex $traced $index] ne [lindex [dict get $entry stages] $index]} {
          break
        }
      }
      lappend differ "chain $chain differs at stage $index"
    }
  }
  if {[dict size $listed] != $::scan_chains} {
    lappend differ "[dict size $listed] chains listed"
  }
  result [expr {[llength $differ] == 0}] "chain order file" \
    [expr {[llength $differ] ? [join $differ {; }] : "[file tail $chain_file] matches the layout"}]
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
proc check_partition {} {
  set block $::block
  set core  $::core

  # Utilization, cells, taps and SRAMs over the core, as the partition
  # flow sizes it and as the sign-off placement figure counts it. Fill and
  # decap cells of a final layout fill what is left, and are not counted.
  set used_area  0.0
  set macro_area 0.0
  set fill_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      set fill_area [expr {$fill_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set target    [expr {100.0 * $::utilization}]
  set tolerance $::target(utilization_tolerance)
  set measured  [expr {100.0 * $used_area / $core_area}]

  # Fill marks a final layout
  if {$fill_area > 0} {
    set low  [expr {$target - $tolerance}]
    set kind final
  } else {
    set low  [expr {$target - $::target(placed_utilization_shortfall)}]
    set kind placed
  }
  set high [expr {$target + $tolerance}]
  result [expr {$measured >= $low && $measured <= $high}] utilization [format \
    "%.2f%% %s (cells, taps and SRAMs %.1f um2 over core %.1f um2, %.1f%% to %.1f%%, SRAMs %.1f um2, fill left out %.1f um2)" \
    $measured $kind $used_area $core_area $low $high $macro_area $fill_area]

  # SRAM columns, orientation and pins
  set srams [macros]
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set west 0
  set east 0
  foreach inst $srams {
    set box  [$inst getBBox]
    set name [$inst getName]
    set side [expr {([$box xMin] + [$box xMax]) / 2.0 < $middle ? "west" : "east"}]
    incr $side
    set pin_x {}
    set address_y {}
    set data_y {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      lappend pin_x $x
      if {[string match addr_in* $pin] || $pin eq "clk"} {
        lappend address_y $y
      } elseif {[string match rd_out* $pin]} {
        lappend data_y $y
      }
    }
    set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set facing [expr {$side eq "west" ? $mean_x > $centre_x : $mean_x < $centre_x}]
    set flush [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    set south [expr {[tcl::mathfunc::max {*}$address_y] < [tcl::mathfunc::min {*}$data_y]}]
    set ok [expr {$facing && $flush && $south}]
    set text "$side column, [$inst getOrient], pins [expr {$facing ? "face" : "turn from"}] the channel,\
address and clock [expr {$south ? "south" : "not south"}] of read data,\
[expr {$flush ? "flush with" : "off"}] the $side edge"
    result $ok "macro $name" $text
  }
  result [expr {[llength $srams] > 0 && $west == $east}] "macro columns" "$west west, $east east"

  # Keep-outs around the SRAMs
  set halo_x [expr {round($::macro_halo_x * $::dbu)}]
  set halo_y [expr {round($::macro_halo_y * $::dbu)}]
  set keepouts {}
  foreach inst $srams {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders [$inst getName]
      }
    }
  }
  result [expr {[llength $intruders] == 0}] "macro halo" [format \
    "%.2f x %.2f um, %d cells inside%s" $::macro_halo_x $::macro_halo_y \
    [llength $intruders] [examples $intruders]]
  check_rows $keepouts

  # Pins
  set places [pin_places]
  check_side "pins south" $places $::south_pins south
  set others {}
  dict for {name place} $places {
    if {![matches $name $::south_pins]} {
      lappend others $name
    }
  }
  check_side "pins north" $places $others north -names
  check_pin_layers $places $::top_layer

  # Layers
  check_setting_layers $::top_layer
  check_wire_layers $::top_layer $::top_supply_layer {}

  # Scan
  set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]
  if {$chain_file ne "" && ![file readable $chain_file]} {
    result 0 "chain order file" "cannot read $chain_file"
    set chain_file ""
  }
  check_partition_chains $chain_file
}

# Rows stay out of the keep-outs, and none is too short for a tap
proc check_rows {keepouts} {
  set least_width [expr {round($::target(row_min_width) * $::dbu)}]
  set short {}
  set inside {}
  set rows [$::block getRows]
  foreach row $rows {
    set box [$row getBBox]
    if {[$box dx] < $least_width} {
      lappend short [format "%s %.2f um" [$row getName] [um [$box dx]]]
    }
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend inside [$row getName]
      }
    }
  }
  result [expr {[llength $rows] > 0 && [llength $short] == 0}] "row widths" \
    "[llength $rows] rows, [llength $short] under $::target(row_min_width) um[examples $short]"
  result [expr {[llength $inside] == 0}] "rows in keep-outs" \
    "[llength $inside] rows[examples $inside]"
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
proc check_top {} {
  set die $::die

  # Outline
  set width  [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  result [expr {abs($aspect - $::target(die_aspect)) <= $::target(die_aspect_tolerance)}] \
    "die aspect" [format "%.2f (%.1f x %.1f um, target %.1f +- %.1f)" $aspect $width $height \
    $::target(die_aspect) $::target(die_aspect_tolerance)]

  # Partition row
  set parts {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] ne $::partition_cell} {
      continue
    }
    if {![regexp {(\d+)} [$inst getName] -> port]} {
      error "partition [$inst getName] has no port number"
    }
    lappend parts [list $port $inst]
  }
  set parts [lsort -integer -index 0 $parts]
  set ports [lmap entry $parts {lindex $entry 0}]
  set expected {}
  for {set port 0} {$port < $::ports} {incr port} {
    lappend expected $port
  }
  result [expr {$ports eq $expected}] partitions "[llength $parts] of $::ports, ports $ports"

  set row_y {}
  set order_ok 1
  set previous ""
  set gaps {}
  foreach entry $parts {
    set box [[lindex $entry 1] getBBox]
    lappend row_y [$box yMin]
    if {$previous ne ""} {
      if {[$box xMin] < [$previous xMax]} {
        set order_ok 0
      }
      lappend gaps [um [expr {[$box xMin] - [$previous xMax]}]]
    }
    set previous $box
    set span([lindex $entry 0]) [list [$box xMin] [$box xMax]]
  }
  set one_row [expr {[llength [lsort -unique $row_y]] == 1}]
  result [expr {$one_row && $order_ok && [llength $parts]}] "partition row" \
    "[expr {$one_row ? "one row" : "[llength [lsort -unique $row_y]] rows"}],\
[expr {$order_ok ? "port order west to east" : "out of port order"}]"
  if {[llength $gaps]} {
    set widest [tcl::mathfunc::max {*}$gaps]
    set narrowest [tcl::mathfunc::min {*}$gaps]
    result [expr {$narrowest >= 0 && $widest <= $::channel_max}] channels \
      [format "%.3f to %.3f um, 0 to %.1f um allowed" $narrowest $widest $::channel_max]
  } else {
    result 0 channels "fewer than two partitions"
  }

  # Pins by side
  set places [pin_places]
  set sorted {}
  for {set port 0} {$port < $::ports} {incr port} {
    set under {}
    set count 0
    dict for {name place} $places {
      if {![string match hdr${port}_* $name]} {
        continue
      }
      incr count
      lassign $place edge layers along
      if {$edge ne "south" || ![info exists span($port)] ||
          $along < [lindex $span($port) 0] || $along > [lindex $span($port) 1]} {
        lappend under $name
      }
    }
    dict set sorted hdr$port [list $count $under]
  }
  set wrong {}
  set total 0
  dict for {group entry} $sorted {
    lassign $entry count under
    incr total $count
    if {$count == 0} {
      lappend wrong "$group has no pins"
    }
    if {[llength $under]} {
      lappend wrong "$group: [llength $under] pins not on the south edge under its partition"
    }
  }
  result [expr {[llength $wrong] == 0}] "header pins" \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 3] {; }] : "$total pins south, under their partitions"}]

  set previous_east -1
  set wrong {}
  set total 0
  for {set port 0} {$port < $::ports} {incr port} {
    set along {}
    dict for {name place} $places {
      if {[matches $name [list vrd${port}_* cpl${port}_*]]} {
        if {[lindex $place 0] ne "north"} {
          lappend wrong "$name on [lindex $place 0]"
        }
        lappend along [lindex $place 2]
      }
    }
    if {[llength $along] == 0} {
      lappend wrong "port $port has no verdict or completion pins"
      continue
    }
    incr total [llength $along]
    if {[tcl::mathfunc::min {*}$along] <= $previous_east} {
      lappend wrong "port $port overlaps port [expr {$port - 1}]"
    }
    set previous_east [tcl::mathfunc::max {*}$along]
  }
  result [expr {[llength $wrong] == 0}] "result pins" \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 3] {; }] : "$total pins north, in port order"}]

  check_side "ring and test pins" $places {ring_* rst_ring_n scan_* test_mode} west

  set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
  foreach name $::centre_pins {
    if {![dict exists $places $name]} {
      result 0 "pin $name" "missing"
      continue
    }
    lassign [dict get $places $name] edge layers along
    set offset [um [expr {$along - $centre}]]
    result [expr {$edge eq "north" && abs($offset) <= $::centre_pin_span / 2}] "pin $name" \
      [format "%s edge, %.2f um from the centre, within %.1f" $edge $offset [expr {$::centre_pin_span / 2}]]
  }

  set known {hdr* vrd* cpl* ring_* rst_ring_n scan_* test_mode}
  set stray {}
  dict for {name place} $places {
    if {![matches $name [concat $known $::centre_pins]]} {
      lappend stray $name
    }
  }
  result [expr {[llength $stray] == 0}] "other pins" \
    "[llength $stray] pins without a side[examples $stray]"
  check_pin_layers $places $::top_layer

  # Layers
  check_setting_layers $::top_layer
  check_wire_layers $::top_layer $::top_supply_layer $::target(top_power_layers)

  # Scan
  check_top_chains $parts
}

# Chain 4g+k runs through chain k of ports 2g and 2g+1, and the last chains
# hold the top's own flops.
proc check_top_chains {parts} {
  set groups [expr {$::ports / $::target(ports_per_scan_group)}]
  set part_chains 0
  foreach mterm [[[lindex $parts 0 1] getMaster] getMTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$mterm getName]]} {
      incr part_chains
    }
  }
  set total [expr {$groups * $part_chains + $::target(top_scan_chains)}]
  set inputs [llength [lsearch -all -regexp [lmap bterm [$::block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
  result [expr {$inputs == $total}] "chain count" "$inputs scan inputs, $total chains planned"

  set names {}
  foreach entry $parts {
    lappend names [[lindex $entry 1] getName]
  }
  set chains {}
  for {set chain 0} {$chain < $total} {incr chain} {
    set in  "scan_in\[$chain\]"
    set out "scan_out\[$chain\]"
    if {[catch {trace_chain $in} stages]} {
      result 0 "chain $chain" $stages
      continue
    }
    lappend chains $stages
    set end [lindex $stages end 1]
    set passed [lmap stage [lsearch -all -inline -index 0 $stages partition] {lrange $stage 1 2}]
    set flops [llength [lsearch -all -index 0 $stages flop]]
    if {$chain < $groups * $part_chains} {
      set group [expr {$chain / $part_chains}]
      set bit   [expr {$chain % $part_chains}]
      set want  {}
      foreach port [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
        lappend want [list [lindex $names $port] $bit]
      }
      set ok [expr {$end eq $out && $passed eq $want && $flops == 0}]
      result $ok "chain $chain" "through [join [lmap item $passed {join $item :}] {, }], $flops top flops, ends at $end"
    } else {
      set ok [expr {$end eq $out && [llength $passed] == 0 && $flops > 0}]
      result $ok "chain $chain" "$flops top flops, [llength $passed] partitions, ends at $end"
    }
  }
  check_flop_cover $chains
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The top's settings name no lockup cell yet, so any latch serves there
set ::lockup_pattern [expr {[info exists ::lockup_master] ? $::lockup_master : "DLL*"}]
set ::top_layer $top_layer
set ::top_supply_layer $top_supply_layer
if {[catch {
  if {$level eq "rif_port"} {
    check_partition
  } else {
    check_top
  }
} message]} {
  result 0 "check" "stopped: $message"
}
puts [format "floorplan %s: %d failed" $level $::fails]
exit [expr {$::fails ? 1 : 0}]
