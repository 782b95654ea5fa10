# ============================================================================
# layout.tcl : utilization and channel figures of one level's layout
# ============================================================================

set level $::env(FIGURES_LEVEL)
set def   $::env(FIGURES_DEF)
set kit   $::env(FIGURES_KIT)
set out   $::env(FIGURES_OUT)
set cell  $::env(FIGURES_PARTITION_CELL)

foreach path [list $def $kit/lef/asap7_tech_1x.lef] {
  if {![file readable $path]} {
    error "figures: cannot read $path"
  }
}

read_lef $kit/lef/asap7_tech_1x.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_$vt.lef
}
read_lef $kit/lef/fakeram_256x128.lef
if {$level eq "wagga_rif"} {
  read_lef $::env(FIGURES_PARTITION_LEF)
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set figures [open $out w]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc figure {args} {
  puts $::figures [join $args \t]
  puts "figures: [join $args { }]"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells, taps and SRAMs over the core. Fill and decap cells are left out,
# since they only take up what the others leave free.
proc utilization {} {
  set used 0.0
  set macros 0.0
  set fill 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] ||
        [string match FILLER* [$master getName]]} {
      incr fill
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    }
  }
  set core [$::block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$core_area <= 0} {
    error "figures: the layout has no core area"
  }
  figure utilization [format %.2f [expr {100.0 * $used / $core_area}]] \
    [format %.1f $used] [format %.1f $core_area] [format %.1f $macros] $fill
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The gap between each partition and its eastern neighbour in the row
proc channels {cell} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
    }
  }
  if {[llength $boxes] < 2} {
    error "figures: [llength $boxes] instances of $cell, no channel to measure"
  }
  set boxes [lsort -integer -index 0 $boxes]
  figure partitions [llength $boxes]
  set previous ""
  foreach box $boxes {
    if {$previous ne ""} {
      lassign $previous x0 west_end y0 y1 west
      lassign $box east_start x1 y2 y3 east
      set overlap [expr {min($y1, $y3) - max($y0, $y2)}]
      figure channel [format %.3f [um [expr {$east_start - $west_end}]]] $west $east \
        [format %.3f [um $overlap]]
    }
    set previous $box
  }
}

if {$level eq "rif_port"} {
  utilization
} else {
  channels $cell
}
figure done
close $figures
