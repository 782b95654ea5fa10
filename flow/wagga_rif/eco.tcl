# ============================================================================
# eco.tcl : timing repair on the routed top, routed again in place
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
load_scenes 5_route $::modes $::corners
set_routing_layers -signal $::signal_layers -clock $::clock_layers
extract_wires [stage_path 6_eco start.spef]
flow_hook before_eco

set block [ord::get_db_block]

# Where each cell stood before the repair
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Balance that the route stage set, on extracted wires
set_mode func
strip_tree_gap

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [cell_places]
global_route -start_incremental

set_mode func
repair_design_with_test_inputs
repair_timing -setup -setup_margin $::eco_setup_margin
unset_dont_use $::hold_cells
repair_timing -hold -hold_margin $::eco_hold_margin

# Only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# The nets of every new, resized or moved cell are routed afresh
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $changed] cells new or changed, [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc [stage_path 6_eco drc.rpt] -verbose 0
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
save_stage 6_eco
save_netlist 6_eco

extract_wires [stage_path 6_eco spef]
report_top_timing 6_eco
