# ============================================================================
# eco.tcl : LOG_STATUS patch on the released top's database
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/wagga_rif/scan.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/wagga_rif/trunks.tcl
source flow/wagga_rif/balance.tcl
source eco/patch.tcl

set ::clock_tree_built 1
load_scenes 0_base $::modes $::corners
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set ::hold_repair_options {}
flow_hook before_eco
set block [ord::get_db_block]
set ::routed_session 1

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Base figures
# ----------------------------------------------------------------------------
# The released fill comes out, so that the new cells find free sites, and
# goes back in the final stage
remove_fillers
extract_wires [stage_path 1_eco base.spef]

# Every clock net's wires, to list those that the ECO's routing changed
proc clock_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    dict set wires [$net getName] [list [microns [$wire getLength]] [$wire length] [$net getITermCount]]
  }
  return $wires
}

# The strip's and the partitions' mean arrivals, as the flow's ECO stage
# reads them
proc strip_offset {label} {
  set strip {}
  dict for {pin time} [sink_arrivals core_clk func_$::setup_corner] {
    if {![get_property [get_property [get_pins $pin] instance] is_macro]} {
      lappend strip $time
    }
  }
  set inside {}
  foreach inst [partitions] {
    set pin [get_pins [$inst getName]/core_clk]
    lappend inside [expr {[late_core_arrival $pin] + [partition_mean_latency $::setup_corner [get_property $pin slew_max_rise]]}]
  }
  set offset [expr {[mean $inside] - [mean $strip]}]
  puts [format "eco: %s strip registers %.1f ps (%.1f to %.1f), partition registers %.1f ps, offset %.1f ps" $label \
    [mean $strip] [tcl::mathfunc::min {*}$strip] [tcl::mathfunc::max {*}$strip] [mean $inside] $offset]
  return $offset
}

# Each subtree's mean on its sample
proc subtree_means {roots} {
  set means {}
  foreach root $roots {
    lappend means [sample_mean [tap_sample $root 16] func_$::setup_corner]
  }
  return $means
}

set roots [subtree_roots]
set_mode func_$::setup_corner
set base_means  [subtree_means $roots]
set base_offset [strip_offset base]
report_trunk_arrivals base
set base_wires  [clock_wires]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Every cell of the base keeps its place. The new cells stand beside the
# registers that they read or feed, inside their own slice, and the
# legalization moves only them.
set ::eco_cells {}
index_registers
set chains [read_chains $::env(ECO_BASE_CHAINS)]
begin_changes
for {set slice 0} {$slice < 8} {incr slice} {
  patch_slice $slice $chains
}
puts "eco: [llength $::eco_cells] cells added"
eco_route patch

# ----------------------------------------------------------------------------
# Clock trees on the new wires
# ----------------------------------------------------------------------------
# The router moves neighbouring wires and the trunks too. Subtrees whose
# mean moved by more than the flow's aim are sized again with the flow's
# balance round, and the offset is brought back to the flow's target.
set means [subtree_means $roots]
set moved {}
set shifts {}
foreach root $roots before $base_means after $means {
  lappend shifts [expr {$after - $before}]
  if {abs($after - $before) > 1.0} {
    lappend moved $root
    puts [format "eco: subtree %s moved %+.1f ps" [$root getName] [expr {$after - $before}]]
  }
}
puts [format "eco: subtree means moved %+.1f to %+.1f ps, %d by more than 1 ps" \
  [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] [llength $moved]]
set offset [strip_offset patched]

# These two rounds resize clock cells to other footprints, and their
# legalization may move a neighbour, which the frozen check would show
if {[llength $moved]} {
  begin_changes
  size_subtree_balance $roots func_$::setup_corner subtree_balance
  route_changes balance
  set offset [strip_offset balanced]
}

# Sizes of the buffers after the core clock mux, one after the other, while
# the offset is further than the flow's aim from its target
set ::offset_target 2.0
set ::offset_aim    3
if {abs($offset - $::offset_target) > $::offset_aim} {
  set balance [lsort [lmap inst [$block getInsts] {
    if {[string match strip_balance* [$inst getName]]} { $inst getName } else { continue }
  }]]
  set sample {}
  foreach root $roots {
    lappend sample {*}[tap_sample $root 4]
  }
  set aim [expr {[sample_mean $sample func_$::setup_corner] + $offset - $::offset_target}]
  begin_changes
  foreach name $balance {
    set cell [get_cells $name]
    set best [get_property $cell ref_name]
    set best_cost [expr {abs([sample_mean $sample func_$::setup_corner] - $aim)}]
    foreach size [size_choices [$block findInst $name]] {
      replace_cell $cell $size
      set cost [expr {abs([sample_mean $sample func_$::setup_corner] - $aim)}]
      if {$cost < $best_cost - 0.5} {
        set best $size
        set best_cost $cost
      }
    }
    replace_cell $cell $best
    puts [format "eco: %s sized to %s, %.1f ps from the aim on the sample" $name $best $best_cost]
  }
  eco_route offset
  set offset [strip_offset sized]
}
report_trunk_arrivals eco

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The constraints are read again, since the port budgets count from the
# registers that the tree now gives. Hold is repaired to the flow's margin.
# Every repair keeps the footprint of a cell that it resizes, so that no
# cell of the base moves: in the first run, two event registers of
# u_slice1 were made larger for setup and moved aside. Setup is repaired
# to the ECO's own goal of +50 ps and not to the flow's 60 ps: the base
# left 19 ends between the two, which took 139 buffers in the second run.
# The router moves the repaired wires again, so hold gets a second round.
set ::eco_setup_goal 50
read_scenes_again
begin_changes
set_mode func_$::setup_corner
unset_case_analysis [get_ports $::test_inputs]
repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin -match_cell_footprint
set_case_analysis 0 [get_ports $::test_inputs]
repair_timing -setup -setup_margin $::eco_setup_goal -match_cell_footprint -skip_cell_moves -skip_gate_cloning
lappend ::hold_repair_options -match_cell_footprint
repair_hold $::eco_hold_margin
eco_route repair

begin_changes
repair_hold $::eco_hold_margin
eco_route hold
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed clock wires
# ----------------------------------------------------------------------------
set after [clock_wires]
set report [open [stage_path 1_eco clock_nets.txt] w]
puts $report "# clock net: wire length (um), wire entries and pins of the base, then of the ECO"
set changed 0
dict for {name figures} $after {
  set before [expr {[dict exists $base_wires $name] ? [dict get $base_wires $name] : "new"}]
  if {$before ne $figures} {
    incr changed
    puts $report "$name $before -> $figures"
  }
}
dict for {name figures} $base_wires {
  if {![dict exists $after $name]} {
    incr changed
    puts $report "$name $figures -> removed"
  }
}
close $report
puts "eco: $changed clock nets with changed wires, listed in [stage_path 1_eco clock_nets.txt]"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
save_stage 1_eco
save_netlist 1_eco

extract_wires [stage_path 1_eco spef]
strip_offset final
report_top_timing 1_eco
