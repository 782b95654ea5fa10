# ============================================================================
# growth.tcl : cells added after placement, by kind and place
# ============================================================================

set step $::env(GROWTH_STEP)

proc fail {message} {
  puts "growth: $message"
  error "growth: $message"
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ============================================================================
# Cell lists
# ============================================================================
# Each line: a record kind and its fields, parted by blanks. Coordinates are
# in um.
#   block  NAME x0 y0 x1 y1
#   region NAME x0 y0 x1 y1
#   core   x0 y0 x1 y1
#   cell   NAME MASTER TYPE x y
#   net    CELL FANOUT LENGTH ROOT
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Buffers that repair adds carry these prefixes. A net is followed up
# through them to the driver that synthesis wrote.
set ::added_prefixes {hold rebuffer load_slew wire split max_length input output clkbuf
                      strip_balance ring_balance clone}

proc added_name {name} {
  foreach prefix $::added_prefixes {
    if {[string match ${prefix}* $name]} {
      return 1
    }
  }
  return 0
}

proc net_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![added_name $name] || [[$inst getMaster] isBlock]} {
      return "$name/[[$driver getMTerm] getName]"
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return "$name/[[$driver getMTerm] getName]"
    }
    set net [$input getNet]
  }
  fail "no driver found within 64 buffers of [$net getName]"
}

# Loads of a net and the half perimeter of its pins
proc net_extent {net} {
  set xs {}
  set ys {}
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {[llength $xs] < 2} {
    return [list $loads 0.000]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $loads [um $span]]
}

proc write_cells {db out} {
  need_file $db
  read_db $db
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set file [open $out.tmp w]

  puts $file "core [box_um [$block getCoreArea]]"
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $file "region [$region getName] [box_um $box]"
    }
  }

  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      puts $file "block [$inst getName] [box_um $box]"
      continue
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $file "cell [$inst getName] [$master getName] [$master getType] $x $y"
    incr cells

    # Repair buffers: the net they drive and the driver they serve
    if {[added_name [$inst getName]] && ![string match clkbuf* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lassign [net_extent [$iterm getNet]] loads length
          puts $file "net [$inst getName] $loads $length [net_root [$iterm getNet]]"
        }
      }
    }
  }
  close $file
  file rename -force $out.tmp $out
  puts "growth: $cells cells of $db in $out"
}

# ============================================================================
# Hold paths
# ============================================================================
# Early clock arrival at the register, latch or partition that launches from
# the pin, the latest edge at or before the pin's own arrival. A port starts
# at its own arrival.
proc launch_arrival {scene pin arrival} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return $arrival
  }
  set inst [file dirname $name]
  if {[dict exists $::launch_cache $scene $inst]} {
    return [dict get $::launch_cache $scene $inst]
  }
  set found {}
  foreach clock_pin [list $inst/CLK $inst/clk $inst/core_clk $inst/scan_clk] {
    if {[llength [get_pins -quiet $clock_pin]] == 0} continue
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $clock_pin }
    foreach {match early} [regexp -all -inline {[rf] (-?[0-9]+\.[0-9]+):} $text] {
      if {$early <= $arrival + 0.001} {
        lappend found $early
      }
    }
  }
  if {[llength $found] == 0} {
    fail "no clock arrival at $inst for $name"
  }
  set launch [tcl::mathfunc::max {*}$found]
  dict set ::launch_cache $scene $inst $launch
  return $launch
}

# The flow's own scenes are loaded, so that the paths are timed as repair
# timed them. Each hold buffer gets the worst hold path through its output
# in each mode.
proc write_paths {db spef corner out} {
  need_file $db
  need_file $spef
  set ::env(FLOW_WORK) [file dirname $db]
  set stage [file rootname [file tail $db]]
  if {$::env(FLOW_BLOCK) eq "rif_port"} {
    source flow/rif_port/setup.tcl
    source flow/lib/flow.tcl
    load_stage $stage [list $corner]
    read_modes [list $corner]
    set ::modes $::flow_modes
  } else {
    source flow/wagga_rif/setup.tcl
    set ::clock_tree_built 1
    load_scenes $stage $::modes [list $corner]
  }
  # The port budgets' reference registers are picked on the extracted
  # wires, as sign-off picks them, so the constraints are read again
  read_spef $spef
  read_scenes_again

  set buffers [get_cells hold*]
  if {[llength $buffers] == 0} {
    fail "no hold buffers in $db"
  }
  set file [open $out.tmp w]
  set missing 0
  set ::launch_cache {}
  foreach mode $::modes {
    set label ${mode}_$corner
    set scene $label
    set_mode $scene
    foreach cell $buffers {
      set name [get_full_name $cell]
      set ends [find_timing_paths -path_delay min -scenes $scene -through [get_pins $name/Y]]
      if {[llength $ends] == 0} {
        incr missing
        continue
      }
      set end [lindex $ends 0]
      set points [get_property $end points]
      set first [get_property [lindex $points 0] pin]

      # Delay of every hold buffer on the path, taken from its output
      set held 0.0
      set count 0
      set previous ""
      foreach point $points {
        set pin [get_property $point pin]
        set pin_name [get_full_name $pin]
        if {[string match hold*/Y $pin_name] && $previous ne ""} {
          set held [expr {$held + [get_property $point arrival] - $previous}]
          incr count
        }
        set previous [get_property $point arrival]
      }
      set launch [launch_arrival $scene $first [get_property [lindex $points 0] arrival]]
      set capture [expr {1e12 * ([$end target_clk_arrival] + [$end check_crpr])}]
      set margin  [expr {1e12 * [$end margin]}]
      set arrival [expr {1e12 * [$end data_arrival_time]}]
      set required [expr {1e12 * [$end data_required_time]}]
      set start_clock [get_property $end startpoint_clock]
      set end_clock [get_property $end endpoint_clock]
      puts $file [format "path %s %s %.1f %s %s %s %s %.1f %.1f %.1f %.1f %.1f %.1f %d" \
        $name $label [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [expr {$start_clock eq "NULL" ? "none" : [get_name $start_clock]}] \
        [expr {$end_clock eq "NULL" ? "none" : [get_name $end_clock]}] \
        $launch $capture $margin $arrival $required $held $count]
    }
  }
  close $file
  file rename -force $out.tmp $out
  puts "growth: [llength $buffers] hold buffers timed at $corner, $missing mode and buffer pairs without a path"
}

# ============================================================================
# Tables
# ============================================================================
proc read_list {path} {
  need_file $path
  set file [open $path]
  set records {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set fields [split [string trim $line]]
    set expected [dict create block 6 region 6 core 5 cell 6 net 5 path 15]
    set kind [lindex $fields 0]
    if {![dict exists $expected $kind] || [llength $fields] != [dict get $expected $kind]} {
      close $file
      fail "$path line $number not understood: $line"
    }
    lappend records $fields
  }
  close $file
  if {[llength $records] == 0} {
    fail "$path holds no records"
  }
  return $records
}

# Kind of a cell that a stage added, from its name and master
proc cell_kind {name master stage} {
  switch -glob -- $name {
    clkbuf*        { return "clock tree buffer" }
    strip_balance* -
    ring_balance*  { return "clock balance buffer" }
    hold*          { return "hold buffer ($stage)" }
    rebuffer*      { return "timing repair buffer" }
    split*         { return "split buffer" }
    wire*          -
    max_length*    -
    load_slew*     { return "design repair repeater" }
    input*         -
    output*        -
    *_buffer*      { return "port buffer" }
    scan_lockup*   { return "lockup latch" }
    clone*         { return "cloned gate" }
  }
  if {[string match TIE* $master]} {
    return "tie cell"
  }
  return "data cell ($stage)"
}

# Place of a cell: the band under the partitions, the channels, a strip
# region, or the strip's free top rows
proc cell_place {x y} {
  upvar #0 blocks blocks regions regions
  if {[llength $regions] == 0} {
    return "all"
  }
  set bottom 1e9
  set top -1e9
  foreach {name x0 y0 x1 y1} $blocks {
    set bottom [expr {min($bottom, $y0)}]
    set top [expr {max($top, $y1)}]
  }
  if {$y < $bottom} {
    return "band"
  }
  if {$y < $top} {
    foreach {name x0 y0 x1 y1} $blocks {
      if {$x >= $x0 && $x < $x1} {
        return "inside $name"
      }
    }
    return "channel"
  }
  foreach {name x0 y0 x1 y1} $regions {
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return "free rows"
}

proc print_table {out title columns rows} {
  set widths {}
  foreach column $columns {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set lines [list "" $title]
  set rule [join [lmap width $widths { string repeat - $width }] "  "]
  set header {}
  set index 0
  foreach column $columns {
    lappend header [format "%-*s" [lindex $widths $index] $column]
    incr index
  }
  lappend lines [join $header "  "] $rule
  foreach row $rows {
    set cells {}
    set index 0
    foreach value $row {
      set width [lindex $widths $index]
      if {$index == 0} {
        lappend cells [format "%-*s" $width $value]
      } else {
        lappend cells [format "%*s" $width $value]
      }
      incr index
    }
    lappend lines [join $cells "  "]
  }
  foreach line $lines {
    puts $line
    puts $out $line
  }
}

proc write_tables {stages floorplan paths_files out_path} {
  global blocks regions
  set out [open $out_path.tmp w]

  # Floorplan regions and partitions
  set blocks {}
  set regions {}
  if {$floorplan ne ""} {
    foreach record [read_list $floorplan] {
      lassign $record kind name x0 y0 x1 y1
      if {$kind eq "region"} {
        lappend regions $name $x0 $y0 $x1 $y1
      }
    }
    if {[llength $regions] == 0} {
      fail "$floorplan has no regions"
    }
  }

  # Every stage's cells; each cell keeps the stage that first held it
  set born {}
  set masters {}
  set places {}
  set nets {}
  set order {}
  set counts {}
  foreach {stage path} $stages {
    lappend order $stage
    set seen {}
    set blocks {}
    set count 0
    foreach record [read_list $path] {
      switch [lindex $record 0] {
        block {
          lappend blocks {*}[lrange $record 1 end]
        }
        cell {
          lassign $record kind name master type x y
          if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
          incr count
          dict set seen $name 1
          if {![dict exists $born $name]} {
            dict set born $name $stage
          }
          if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
            dict incr counts "$stage resized"
          }
          dict set masters $name $master
          dict set places $name [list $x $y]
        }
        net {
          lassign $record kind name loads length root
          dict set nets $name [list $loads $length $root]
        }
      }
    }
    dict set counts "$stage cells" $count
    set removed 0
    dict for {name first} $born {
      if {![dict exists $seen $name] && ![dict exists $counts "gone $name"]} {
        dict set counts "gone $name" $stage
        incr removed
      }
    }
    dict set counts "$stage removed" $removed
  }
  set first [lindex $order 0]
  set last [lindex $order end]
  set final_blocks $blocks

  # Cells that the last stage holds and the first did not, by kind and place
  set table {}
  set place_names {}
  set kind_names {}
  dict for {name stage} $born {
    if {$stage eq $first || [dict exists $counts "gone $name"]} continue
    set kind [cell_kind $name [dict get $masters $name] $stage]
    lassign [dict get $places $name] x y
    set place [cell_place $x $y]
    dict incr table "$kind|$place"
    dict incr table "$kind|total"
    dict incr table "total|$place"
    dict incr table "total|total"
    if {$place ni $place_names} { lappend place_names $place }
    if {$kind ni $kind_names} { lappend kind_names $kind }
  }
  set place_names [lsort -dictionary $place_names]
  set kind_names [lsort $kind_names]

  set rows {}
  foreach {stage path} $stages {
    set row [list $stage [dict get $counts "$stage cells"]]
    lappend row [expr {[dict exists $counts "$stage resized"] ? [dict get $counts "$stage resized"] : 0}]
    lappend row [dict get $counts "$stage removed"]
    lappend rows $row
  }
  print_table $out "Cells at each stage, taps and fill left out" {stage cells resized removed} $rows

  set rows {}
  foreach kind [concat $kind_names total] {
    set row [list $kind]
    foreach place [concat $place_names total] {
      lappend row [expr {[dict exists $table "$kind|$place"] ? [dict get $table "$kind|$place"] : 0}]
    }
    lappend rows $row
  }
  print_table $out "Cells added from $first to $last, by kind and place" [concat kind $place_names total] $rows

  # Repair buffers of the last stage, by the driver that their tree serves
  set groups {}
  dict for {name entry} $nets {
    if {![dict exists $born $name] || [dict exists $counts "gone $name"]} continue
    lassign $entry loads length root
    set kind [cell_kind $name [dict get $masters $name] [dict get $born $name]]
    if {[string match "hold*" $kind] || $kind eq "port buffer"} continue
    regsub -all {\\?\[[0-9]+\\?\]} $root {} driver
    regsub {\$_[A-Za-z0-9_]+/} $driver {/} driver
    regsub -all {\d+} $driver # driver
    set key "$kind|[dict get $born $name]|$driver"
    dict lappend groups $key [list $loads $length]
  }
  # Drivers with fewer than five buffers are summed in one row
  foreach key [dict keys $groups] {
    if {[llength [dict get $groups $key]] < 5} {
      lassign [split $key |] kind stage driver
      dict lappend groups "$kind|$stage|other drivers" {*}[dict get $groups $key]
      dict unset groups $key
    }
  }
  set rows {}
  foreach key [lsort [dict keys $groups]] {
    set entries [dict get $groups $key]
    set loads [lmap entry $entries { lindex $entry 0 }]
    set lengths [lmap entry $entries { lindex $entry 1 }]
    lassign [split $key |] kind stage driver
    lappend rows [list $driver $kind $stage [llength $entries] \
      [format %.1f [expr {[tcl::mathop::+ {*}$loads] / double([llength $loads])}]] \
      [format %.1f [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]] \
      [format %.1f [tcl::mathfunc::max {*}$lengths]]]
  }
  if {[llength $rows]} {
    print_table $out "Repair buffers of $last by the driver they serve" \
      {driver kind stage buffers {mean loads} {mean span um} {max span um}} $rows
  }

  if {[llength $paths_files]} {
    write_path_tables $out $paths_files $born $places
  }
  close $out
  file rename -force $out_path.tmp $out_path
}

# Unit of a pin: a port group, a partition, a strip unit, or a register
# group or SRAM pin of the partition. Scan inputs are kept apart.
proc pin_unit {name} {
  if {[regexp {^(u_port)\d+/(\w+)} $name -> unit pin]} {
    return "partition $pin"
  }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return [expr {[string match */SI $name] ? "$unit/SI" : $unit}]
  }
  if {[regexp {^(.+)/([^/]+)$} $name -> inst pin]} {
    regsub -all {\[\d+\]|\$_\w+} $inst {} inst
    regsub -all {\[\d+\]} $pin {} pin
    return [expr {$pin in {D Q QN} ? $inst : "$inst/$pin"}]
  }
  regsub -all {\d+} [lindex [split $name {[}] 0] # port
  return "port $port"
}

# Each hold buffer counts once, in the mode whose path it helps most, that
# is the one with the least slack once the path's hold buffers are taken out
proc write_path_tables {out paths_files born places} {
  upvar #0 regions regions
  set best {}
  set records {}
  foreach path $paths_files {
    lappend records {*}[read_list $path]
  }
  foreach record $records {
    lassign $record kind buffer scene slack start end start_clock end_clock launch capture margin arrival required held count
    set bare [expr {$slack - $held}]
    if {![dict exists $best $buffer] || $bare < [lindex [dict get $best $buffer] 0]} {
      dict set best $buffer [list $bare $scene $slack $start $end $start_clock $end_clock $launch $capture $margin $arrival $held]
    }
  }

  # Cause of a group: met without the buffers, met if the capture clock came
  # no later than the launch clock, or short even then
  set groups {}
  dict for {buffer entry} $best {
    lassign $entry bare scene slack start end start_clock end_clock launch capture margin arrival held
    set skew [expr {$capture - $launch}]
    if {$bare >= 0} {
      set cause "met without"
    } elseif {$skew > 0 && $bare + $skew >= 0} {
      set cause "clock skew"
    } else {
      set cause "short path"
    }
    set stage [expr {[dict exists $born $buffer] ? [dict get $born $buffer] : "?"}]
    set key "$scene|$start_clock>$end_clock|[pin_unit $start]|[pin_unit $end]|$cause"
    dict lappend groups $key [list $slack $bare $skew [expr {$arrival - $launch - $held}] $margin $held $stage]
  }

  set rows {}
  foreach key [dict keys $groups] {
    set entries [dict get $groups $key]
    lassign [split $key |] scene clocks from to cause
    set row [list $scene $clocks $from $to $cause [llength $entries]]
    foreach index {0 1 2 3 4 5} {
      set values [lmap entry $entries { lindex $entry $index }]
      lappend row [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
    }
    set stages {}
    foreach entry $entries {
      dict incr stages [lindex $entry 6]
    }
    lappend row [join [lmap {stage number} [lsort -stride 2 $stages] { string cat $stage: $number }] " "]
    lappend rows $row
  }
  set rows [lsort -integer -decreasing -index 5 $rows]
  print_table $out "Hold buffers by the worst hold path through them (means in ps)" \
    {scene clocks from to cause buffers slack {slack bare} skew {own delay} {end hold} {buffer delay} stages} $rows
}

# ============================================================================
# Steps
# ============================================================================
# A layout session reads one database, so each database gets a cells step
# of its own. The table step runs in plain tclsh on the lists.
switch $step {
  cells {
    write_cells $::env(GROWTH_DB) $::env(GROWTH_OUT)
  }
  paths {
    write_paths $::env(GROWTH_DB) $::env(GROWTH_SPEF) $::env(GROWTH_CORNER) $::env(GROWTH_OUT)
  }
  table {
    set stages {}
    foreach entry $::env(GROWTH_LISTS) {
      if {![regexp {^([^=]+)=(.+)$} $entry -> stage path]} {
        fail "GROWTH_LISTS entry $entry is not STAGE=FILE"
      }
      lappend stages $stage $path
    }
    if {[llength $stages] < 4} {
      fail "GROWTH_LISTS needs two stages or more"
    }
    set floorplan [expr {[info exists ::env(GROWTH_FLOORPLAN)] ? $::env(GROWTH_FLOORPLAN) : ""}]
    set paths [expr {[info exists ::env(GROWTH_PATHS)] ? $::env(GROWTH_PATHS) : ""}]
    write_tables $stages $floorplan $paths $::env(GROWTH_OUT)
  }
  default {
    fail "GROWTH_STEP $step is none of cells, paths, table"
  }
}
