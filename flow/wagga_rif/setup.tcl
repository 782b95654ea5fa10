# ============================================================================
# setup.tcl : top level settings by stage
# ============================================================================

source flow/lib/flow.tcl

# ----------------------------------------------------------------------------
# Views and corners
# ----------------------------------------------------------------------------
set ::vts             {R L SL}
set ::macro_views     {}
set ::setup_corner    SS
set ::hold_corner     FF
set ::func_sdc        constraints/wagga_rif_func.sdc
set ::shift_sdc       constraints/wagga_rif_shift.sdc
set ::capture_sdc     constraints/wagga_rif_capture.sdc
set ::partition_lef   $::env(PARTITION_LEF)
set ::partition_lib   $::env(PARTITION_LIB)
set ::partition_fast  [expr {[info exists ::env(PARTITION_LIB_FAST)] ? $::env(PARTITION_LIB_FAST) : ""}]
set ::partition_cell  rif_port

# Clock wires are estimated on M5, where the tree is routed
set ::clock_rc_layer  M5

# Flops stay on the clock tree's threshold (RVT) and clock gates off SLVT.
# Logic takes RVT and LVT until routing, and the repair on global routes may
# then also take SLVT (threshold order RVT, LVT, SLVT).
set ::sequential_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL*
                           SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL
                           ICG*_ASAP7_75t_SL}
set ::slvt_cells {*_ASAP7_75t_SL}
set ::dont_use [concat $::sequential_dont_use $::slvt_cells]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set ::site            asap7sc7p5t
set ::ports           8

# Partition origins sit on 0.432 um, a multiple of both the site width and
# the M5 pitch, so that every copy's pins fall on the top's tracks.
set ::partition_grid  0.432
set ::channel         6.0
set ::channel_max     12.0
set ::side_gap        6.0
set ::core_margin     1.08

# Rows from south to north: the port buffer band, a halo, the partitions,
# a halo and the strip.
set ::band_rows       19
set ::halo_rows       4
set ::strip_rows      74

# The top rows of the strip stay outside every region, for the output port
# buffers and the clock tree.
set ::strip_free_rows 4

# The partition uses the same tap master
set ::tap_master      TAPCELL_ASAP7_75t_R
set ::tap_distance    25
set ::row_min_width   14.0

# Strip units in order from west to east. Each gets a region of the strip in
# proportion to its cell area.
set ::ring_units      {u_ring_node u_update_ring u_ring_reset_cross u_ring_reset_sync}
set ::centre_units    {u_update_core u_core_access u_core_reset_cross u_core_reset_sync}
set ::slice_unit      u_slice

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set ::pin_hor_layers  {M4 M6}
set ::pin_ver_layers  {M5}
set ::pin_spacing     2
set ::centre_pins     {core_clk rst_core_n}
set ::centre_pin_span 6.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set ::rail_width      0.018
set ::m7_width        0.544
set ::m7_pitch        5.4
set ::m7_offset       1.35
set ::mesh_width      1.6
set ::mesh_pitch      10.0

# Bumps of each rail stand on a 50 um pitch, VSS offset by half a pitch in
# both directions, and the array is centred on the die. A pad is taken to
# be 16 um square and is fed into the M9 straps below it at five points on
# each strap.
set ::bump_pitch      50.0
set ::pad_size        16.0
set ::pad_points      5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's own registers form chains 16 to 19, shifted by scan_clk4. The
# port names are kept apart from the names that the constraints set.
set ::scan_enable      scan_en
set ::chain_input      scan_in
set ::chain_output     scan_out
set ::scan_first_chain 16
set ::scan_chains      4
set ::lockup_master    DLLx1_ASAP7_75t_R
set ::sync_first_stage *sync.meta*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set ::signal_layers   M2-M7
set ::clock_layers    M4-M7
set ::place_density   0.60
set ::port_buffer     BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set ::clock_buffers      {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set ::clock_root_buffer  BUFx12f_ASAP7_75t_R
set ::clock_max_skew     30

# The builder's limit includes its own reserve for what legalizing and
# routing add, which it puts at 84 ps on this tree. Given 30 ps, the reserve
# took up the whole limit and the tree itself was left at 21.5 ps. Given
# 95 ps, the tree keeps about 11 ps and came out 3 ps tighter after routing,
# 60 ps shorter and with half the balance buffers. The final tree is still
# held to the 30 ps above.
set ::clock_builder_skew 95
set ::shift_clock_ports  {scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4}
# BUFx2 serves as the smallest step of hold delay. At 1.2 GHz the ready
# inputs of four partitions missed the 8 ps hold margin by about 4 ps, and
# an HB1 there cost 45 ps of setup at SS on the top's worst paths (build
# b15: +24.8 ps against the 42 ps goal). The list runs from the least delay
# to the most, which the ECO stage's trim of hold cells relies on.
set ::hold_cells         {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set ::plain_buffers      {BUFx*_ASAP7_75t_*}

# On the routed top the trees are balanced by buffers at the inputs of early
# branches, up to four a branch. One buffer driving one clock cell adds 27 ps
# at SS on extracted wires (21 to 32 ps). A branch gets one when it has 16 ps
# of room, so that a buffer overshoots the tree's latest by 11 ps at most.
# The clock stage evens out the strip's taps on placement estimates, where
# a balance buffer reads about 40 ps, then sizes each tap's buffer
set ::tap_balance_first_step 40
set ::tap_sizes {BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                 BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set ::balance_buffer       BUFx6f_ASAP7_75t_R
set ::balance_step         27
set ::balance_least        0.6
set ::balance_limit        4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set ::route_adjustment   0.25
# The top's setup slack at SS is held to 5% of the period (50 ps at 1 GHz,
# 42 ps at 1.2 GHz) at sign-off and flat, so repair after the tree works to
# that and 10 ps more (build b12 stopped at +19.9 ps on a broadcast net left
# with an INVx1 and six BUFx2 and BUFx3 repeaters under the 15 ps margin of
# before)
set ::setup_goal         [dict get {1000 50 1200 42} $::env(RIF_GRADE)]
set ::cts_setup_margin   [expr {$::setup_goal + 10}]
set ::route_setup_margin [expr {$::setup_goal + 10}]
set ::eco_setup_margin   [expr {$::setup_goal + 10}]
# OCV of the two unshared trunks at SS, which flat timing puts on the valid
# outputs and the top's own timing does not (build b15: 18.7 ps flat against
# 57.0 ps in the flow on vrd7_valid)
set ::trunk_ocv          40
# Hold is repaired once, in the ECO stage, and only at ends under this
# margin, which covers the flow's extraction against sign-off's
set ::eco_hold_margin    8

# The flow's extraction read slews up to 50 ps and port paths up to 9 ps
# better than sign-off's, so repair keeps a margin on both
set ::repair_slew_margin 20
set ::repair_cap_margin  10

# Fill of both thresholds, since a gap takes the implant of its neighbours
set ::fill_cells         {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                          DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# The partition instances, west to east in port order
proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_cell} {
      regexp {(\d+)} [$inst getName] -> port
      lappend found [list $port $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc load_views {} {
  read_kit_lefs
  read_lef $::partition_lef
}

proc load_libs {} {
  read_kit_libs $::setup_corner
  read_liberty $::partition_lib
}

# ----------------------------------------------------------------------------
# Strip tree against the partitions
# ----------------------------------------------------------------------------
# The partitions' registers are taken at the late arrival at their clock pin
# plus the latency behind it that their view gives at the pin's slew
proc view_clock_latency {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pin [string first {pin("core_clk")} $text]
  set arc [string first max_clock_tree_path $text $pin]
  regexp {cell_rise\(([a-z_0-9]+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $arc end] -> template values
  set index [string first "lu_table_template($template)" $text]
  regexp {index_1\("([^"]+)"\)} [string range $text $index end] -> slews
  set slews  [split $slews ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set v0 [lindex $values [expr {$i - 1}]]
  set v1 [lindex $values $i]
  return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# The partitions' registers on average: the mean latency behind the pin
# that the partition's own session wrote beside its view, moved by the
# view's change of latency between an ideal edge and the pin's slew
proc partition_mean_latency {corner slew} {
  set path [file join $::partition_views rif_port_$corner.clock]
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^core_clk ([0-9.]+) } $text -> mean]} {
    error "clock: no mean latency in $path"
  }
  return [expr {$mean + [view_clock_latency $::partition_lib $slew] - [view_clock_latency $::partition_lib 0]}]
}

proc late_core_arrival {pin} {
  with_output_to_variable text { report_arrival -scene func_$::setup_corner -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
    error "clock: no rising core_clk arrival at [get_full_name $pin]"
  }
  return $late
}

proc strip_tree_gap {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set total [expr {$total + [late_core_arrival $pin]}]
    incr count
  }
  set strip [expr {$total / $count}]
  set total 0.0
  set partitions [partitions]
  foreach inst $partitions {
    set pin [get_pins [$inst getName]/core_clk]
    set slew [get_property $pin slew_max_rise]
    set total [expr {$total + [late_core_arrival $pin] + [partition_mean_latency $::setup_corner $slew]}]
  }
  set inside [expr {$total / [llength $partitions]}]
  puts [format "clock: strip registers %.1f ps, partition registers %.1f ps, %d strip registers" $strip $inside $count]
  return [expr {$inside - $strip}]
}

# ----------------------------------------------------------------------------
# Branch balance on the routed top
# ----------------------------------------------------------------------------
# The tree builder balances on placement estimates, and routed wires left the
# west half of the strip 25 ps behind the east half and gated branches 10 ps
# behind free ones. On the routed top each tree is read from the database
# and balanced: every branch whose registers all lie a step or more ahead
# of the tree's latest is delayed by buffers at its input.
proc clock_cell_output {inst} {
  if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Reads the tree below a net into ::branch, in order from the root down
proc read_branches {net} {
  array unset ::branch
  set ::branch(order) {}
  set queue [list [list "" $net]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry node net
    set ::branch($node,children) {}
    set ::branch($node,sinks) {}
    lappend ::branch(order) $node
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      # The timer names pins without the database's escapes
      set pin  [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
      set output [clock_cell_output $inst]
      if {$output eq "NULL"} {
        lappend ::branch($node,sinks) $pin
      } else {
        lappend ::branch($node,children) $pin
        set ::branch($pin,inst) $inst
        lappend queue [list $pin $output]
      }
    }
  }
}

# Late arrival of every register clock pin of a clock in one scene
proc sink_arrivals {clock scene} {
  set arrivals [dict create]
  set pattern "\\($clock \\^\\) r \[0-9.-\]+:(\[0-9.-\]+)"
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp $pattern $text -> late]} {
      dict set arrivals [get_full_name $pin] $late
    }
  }
  return $arrivals
}

# Buffers that balance the tree below a net, as a list of {pin count
# instance}. Each branch is delayed, as near its root as it can be, by whole
# steps that keep its latest register at or before the tree's latest, so
# that the tree never comes later as a whole.
proc plan_branch_buffers {net clock scene} {
  read_branches $net
  set arrivals [sink_arrivals $clock $scene]
  set times {}
  foreach node [lreverse $::branch(order)] {
    set late {}
    foreach pin $::branch($node,sinks) {
      if {[dict exists $arrivals $pin]} {
        lappend late [dict get $arrivals $pin]
      }
    }
    lappend times {*}$late
    foreach child $::branch($node,children) {
      if {$::branch($child,late) ne ""} {
        lappend late $::branch($child,late)
      }
    }
    set ::branch($node,late) [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}]
  }
  set latest $::branch(,late)
  set plan {}
  set ::branch(,added) 0
  foreach node $::branch(order) {
    foreach child $::branch($node,children) {
      set added $::branch($node,added)
      if {$::branch($child,late) ne ""} {
        set room  [expr {$latest - $::branch($child,late) - $added * $::balance_step}]
        set count [expr {min($::balance_limit, int($room / $::balance_step + 1.0 - $::balance_least))}]
        if {$count > 0} {
          lappend plan [list $child $count $::branch($child,inst)]
          incr added $count
        }
      }
      set ::branch($child,added) $added
    }
  }
  puts [format "clock: %s tree %.1f to %.1f ps at %d registers, %d branches to delay" $clock \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] [llength $plan]]
  return $plan
}

proc insert_branch_buffers {plan name} {
  set added 0
  foreach entry $plan {
    lassign $entry pin count inst
    set place [$inst getLocation]
    set location [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::balance_buffer -load_pins [get_pins $pin] \
        -location $location -buffer_name $name -net_name $name
      incr added
    }
  }
  return $added
}

proc balance_branches {net clock scene name} {
  set added [insert_branch_buffers [plan_branch_buffers $net $clock $scene] $name]
  puts "clock: $clock tree, $added balance buffers"
  return $added
}

# A clock mux's output is found from one of its registers, up through the
# tree's buffers and clock gates
proc clock_mux_net {clock} {
  set register [get_property [lindex [all_registers -clock $clock -edge_triggered -clock_pins] 0] instance]
  set net [[[[ord::get_db_block] findInst [get_full_name $register]] findITerm CLK] getNet]
  while {[regexp {^(BUF|ICG)} [[[[$net getFirstOutput] getInst] getMaster] getName] -> kind]} {
    set upstream [[$net getFirstOutput] getInst]
    set net [[$upstream findITerm [expr {$kind eq "BUF" ? "A" : "CLK"}]] getNet]
  }
  puts "clock: $clock tree root [$net getName], driven by [[[$net getFirstOutput] getInst] getName]"
  return $net
}

proc add_balance_buffers {net count name} {
  set place [[[$net getFirstOutput] getInst] getLocation]
  set location [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -net [$net getName] -buffer_cell $::balance_buffer \
      -location $location -buffer_name $name -net_name $name
  }
}

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------
# Each mode and corner is a mode of its own with one scene, named
# MODE_CORNER (flow/lib/flow.tcl), with the partition's view of its corner
set ::partition_views [file dirname $::partition_lib]
set ::modes           {func shift capture}
set ::corners         [list $::setup_corner $::hold_corner]

proc top_kit_libs {corner} {
  set libs {}
  foreach vt $::vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs $::kit/lib/${group}_${vt}_${corner}.lib
    }
  }
  return $libs
}

# The partition's view of every mode serves every scene, because a scene
# takes the first view of a cell that was read for its corner, whatever its
# own list names
proc partition_view {corner} {
  return [file join $::partition_views rif_port_all_$corner.lib]
}

proc add_mode {mode corners} {
  if {$mode ni $::flow_modes} {
    lappend ::flow_modes $mode
  }
  foreach corner $corners {
    if {$corner ni $::flow_corners} {
      lappend ::flow_corners $corner
    }
    add_scene $mode $corner [concat [top_kit_libs $corner] [list [partition_view $corner]]]
  }
}

# The views of every corner are read at once, and the scenes of the modes
# named
proc load_scenes {stage modes corners} {
  foreach corner $corners {
    foreach lib [concat [top_kit_libs $corner] [list [partition_view $corner]]] {
      read_liberty $lib
    }
  }
  read_db [stage_path $stage odb]
  set_kit_rc
  set ::flow_modes   {}
  set ::flow_corners {}
  set_mode corners
  foreach mode $modes {
    add_mode $mode $corners
  }
}

# ----------------------------------------------------------------------------
# Repair of the test inputs
# ----------------------------------------------------------------------------
# Case analysis holds the test inputs in the functional mode, and test_mode
# in the test modes, which keeps repair_design off their nets although they
# cross the whole die. It is lifted for repair_design alone, in the
# functional mode, which must be the mode of commands: the one mode read
# before the tree, and its slow corner's once the modes have scenes.
set ::test_inputs {test_mode scan_en scan_in[*]}

proc repair_design_with_test_inputs {} {
  if {"func_$::setup_corner" in [flow_scenes]} {
    set_mode func_$::setup_corner
  }
  unset_case_analysis [get_ports $::test_inputs]
  repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
  set_case_analysis 0 [get_ports $::test_inputs]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_top_timing {stage} {
  set base [file join $::work $stage]
  foreach scene [flow_scenes] {
    set_mode $scene
    report_checks -path_delay max -scenes $scene -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout input} -digits 1 > $base.$scene.setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout input} -digits 1 > $base.$scene.hold.rpt
    report_checks -path_delay max -scenes $scene -format end -group_path_count 200 -digits 1 > $base.$scene.ends.rpt
    report_checks -path_delay min -scenes $scene -format end -group_path_count 200 -digits 1 > $base.$scene.hold_ends.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.drv.rpt
  write_figures $stage [dict merge [cell_figures] [timing_figures] [scene_figures]]
}
