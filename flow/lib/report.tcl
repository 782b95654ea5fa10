# ============================================================================
# report.tcl : stage figures, timing reports, pictures
# ============================================================================

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Utilization counts cells, taps and SRAMs over the core, as the floorplan
# is sized. Fill and decap cells are counted apart.
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 taps 0 fill 0 macros 0 L 0 R 0 SL 0]
  set cell_area  0.0
  set tap_area   0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr counts fill
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
      dict incr counts taps
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set core [$block getCoreArea]
  set core_w [expr {double([$core dx]) / $dbu}]
  set core_h [expr {double([$core dy]) / $dbu}]
  set core_area [expr {$core_w * $core_h}]
  set cells [dict get $counts cells]

  dict create \
    cells          $cells \
    taps           [dict get $counts taps] \
    fill           [dict get $counts fill] \
    macros         [dict get $counts macros] \
    core_width_um  [format %.3f $core_w] \
    core_height_um [format %.3f $core_h] \
    cell_area_um2  [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization    [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    lvt_pct        [format %.1f [expr {100.0 * [dict get $counts L] / max($cells, 1)}]] \
    rvt_pct        [format %.1f [expr {100.0 * [dict get $counts R] / max($cells, 1)}]] \
    slvt_pct       [format %.1f [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
}

proc timing_figures {} {
  dict create \
    wns_ps      [format %.1f [sta::worst_slack -max]] \
    tns_ps      [format %.1f [sta::total_negative_slack -max]] \
    hold_ps     [format %.1f [sta::worst_slack -min]] \
    failing     [sta::endpoint_violation_count max]
}

proc write_figures {stage figures} {
  set out [open [stage_path $stage figures] w]
  dict for {name value} $figures {
    puts $out [format "%-16s %s" $name $value]
    puts [format "figure: %-16s %s" $name $value]
  }
  close $out
}

proc report_floorplan_figures {stage} {
  write_figures $stage [cell_figures]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Worst setup and hold slack and setup TNS of every scene, in ps
proc scene_figures {} {
  set figures {}
  foreach name [flow_scenes] {
    set scene [sta::find_scene $name]
    dict set figures ${name}_wns_ps  [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    dict set figures ${name}_tns_ps  [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    dict set figures ${name}_hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  return $figures
}

# Paths of each scene in files of their own, STAGE.SCENE.*.rpt, or of the
# session's one mode before the modes are read
proc report_stage_timing {stage} {
  set base [file join $::work $stage]
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  set scenes [flow_scenes]
  if {![llength $scenes]} {
    set scenes {{}}
  }
  foreach scene $scenes {
    set name $base
    set only {}
    if {$scene ne ""} {
      set_mode $scene
      set name $base.$scene
      set only [list -scenes $scene]
    }
    report_checks -path_delay max {*}$only -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap fanout input} -digits 1 > $name.setup.rpt
    report_checks -path_delay min {*}$only -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout input} -digits 1 > $name.hold.rpt
    report_checks -path_delay max {*}$only -format end -group_path_count 200 -digits 1 > $name.ends.rpt
    report_checks -path_delay min {*}$only -format end -group_path_count 200 -digits 1 > $name.hold_ends.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.drv.rpt
  write_figures $stage [dict merge [cell_figures] [timing_figures] [scene_figures]]
}
