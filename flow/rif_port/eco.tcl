# ============================================================================
# eco.tcl : port partition changes on the routed database
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl

load_stage 5_route [list $::setup_corner $::hold_corner]
set_dont_use $::dont_use
read_modes [list $::setup_corner $::hold_corner]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
flow_hook before_eco

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells of the routed database stay where they are, so that only what the
# change adds is placed and only the nets it touches are routed again
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Shift clock port buffer
# ----------------------------------------------------------------------------
# The clock builder leaves scan_clk alone, because the functional mode holds
# it low, so its port met the clock entry with no buffer between. A buffer
# is put right inside the pin.
set port      [$block findBTerm $::scan_clock]
set port_net  [$port getNet]
set port_box  [$port getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set y [expr {[$port_box yMin] / double($dbu) - 2.0}]
insert_buffer -net [$port_net getName] -buffer_cell $::port_buffer -location [list $x $y] \
  -buffer_name scan_clock_port -net_name scan_clock_port
set rerouted [list $port_net]

# ----------------------------------------------------------------------------
# SRAM clock feeds
# ----------------------------------------------------------------------------
# The four SRAM clock buffers hang on the clock entry's own output, the only
# net early enough for their advance, which runs the whole height of the
# partition. At the lower SRAMs, 185 um from the clock entry, its slew came
# to 327 ps at SS against the limit of 320 ps. A clock buffer halfway along
# takes over every feed whose slew on the routed wires is above the margin.
read_spef [stage_path 5_route spef]
set far_feeds {}
foreach pin [get_pins clock_advance_*/A] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $::sram_feed_slew} {
    lappend far_feeds $pin
    puts [format "flow: %s has %.1f ps of slew" [get_full_name $pin] $slew]
  }
}

if {[llength $far_feeds]} {
  set feed_net [[$block findITerm [get_full_name [lindex $far_feeds 0]]] getNet]
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
    }
  }
  set load_x 0.0
  set load_y 0.0
  foreach pin $far_feeds {
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
    set load_x [expr {$load_x + $x / double([llength $far_feeds])}]
    set load_y [expr {$load_y + $y / double([llength $far_feeds])}]
  }
  set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
  set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
  insert_buffer -load_pins $far_feeds -buffer_cell $::clock_root_buffer -location [list $x $y] \
    -buffer_name sram_clock_repeater -net_name sram_clock_repeater
  lappend rerouted $feed_net
}

detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Nets whose loads changed lose their old wires
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc [stage_path 6_eco drc.rpt] -verbose 0
global_connect

# ----------------------------------------------------------------------------
# Hold repair on extracted wires
# ----------------------------------------------------------------------------
# The clock and route stages repair hold on estimates, only where an end
# misses their margin, and leave the input ports alone. The inputs against
# their budgets, and every other end that the extracted wires leave under
# this stage's margin, get their delay cells here.
extract_wires [stage_path 6_eco feeds.spef]
begin_changes
repair_hold $::eco_hold_margin
route_changes repair
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
save_stage 6_eco
save_netlist 6_eco

extract_wires [stage_path 6_eco spef]
report_stage_timing 6_eco
report_macro_clock_advance [macro_insts $::sram_master] clk
