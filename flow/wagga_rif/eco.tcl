# ============================================================================
# eco.tcl : clock balance and timing repair on the routed top
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl

set ::clock_tree_built 1
load_scenes 5_route $::modes $::corners
set_routing_layers -signal $::signal_layers -clock $::clock_layers
extract_wires [stage_path 6_eco start.spef]
set ::hold_repair_options {}
flow_hook before_eco

set block [ord::get_db_block]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Clock trees on extracted wires
# ----------------------------------------------------------------------------
# The tree builder balances on placement estimates, and global routes read
# the strip's clock some 90 ps later than extraction does, so the trees are
# balanced here. Each tree behind a clock mux is balanced once to its latest
# register. A second round brought no gain (44.4 to 42.4 ps at SS with 100
# more buffers), because each round leaves the latest register some 12 ps
# later. The strip's registers are then held to the partitions' registers
# and, in shift, the ring registers to the strip's.
set_mode func_$::setup_corner
set core_root [clock_mux_net core_clk]
set ring_root [clock_mux_net ring_clk]

begin_changes
balance_branches $core_root core_clk func_$::setup_corner core_balance
balance_branches $ring_root ring_clk func_$::setup_corner ring_balance
route_changes balance

begin_changes

set strip {}
dict for {pin time} [sink_arrivals core_clk func_$::setup_corner] {
  if {![get_property [get_property [get_pins $pin] instance] is_macro]} {
    lappend strip $time
  }
}
set inside {}
foreach inst [partitions] {
  set pin [get_pins [$inst getName]/core_clk]
  lappend inside [expr {[late_core_arrival $pin] + [view_clock_latency $::partition_lib [get_property $pin slew_max_rise]]}]
}
set count [expr {int(([mean $inside] - [mean $strip]) / $::balance_step + 0.5)}]
puts [format "clock: strip registers %.1f ps, partition registers %.1f ps (%.1f to %.1f), %d buffers after the core clock mux" \
  [mean $strip] [mean $inside] [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside] [expr {max(0, $count)}]]
add_balance_buffers $core_root $count strip_balance

# In shift, scan_clk4 reaches the core and the ring registers through both
# muxes; ring_clk itself meets no other clock
proc ring_buffers_needed {ring_pins} {
  set_mode shift_$::setup_corner
  set ring  {}
  set strip {}
  dict for {pin time} [sink_arrivals scan_clk4 shift_$::setup_corner] {
    if {[dict exists $ring_pins $pin]} {
      lappend ring $time
    } else {
      lappend strip $time
    }
  }
  set count [expr {max(0, int(([mean $strip] - [mean $ring]) / $::balance_step + 0.5))}]
  puts [format "clock: scan_clk4 at strip registers %.1f ps, at ring registers %.1f ps, %d buffers after the ring clock mux" \
    [mean $strip] [mean $ring] $count]
  return $count
}

set ring_pins [sink_arrivals ring_clk func_$::setup_corner]
add_balance_buffers $ring_root [ring_buffers_needed $ring_pins] ring_balance
set_mode func_$::setup_corner
route_changes settle

# Buffers in series at the ring's root add less than a step each (in build
# b7 two of them left the ring registers 23 ps ahead of the strip in shift),
# so the ring is measured again on the new wires and topped up
begin_changes
add_balance_buffers $ring_root [ring_buffers_needed $ring_pins] ring_topup
set_mode func_$::setup_corner
route_changes ring

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired here alone, on extracted wires and balanced trees. The
# constraints are read again first, because the balance buffers move the
# registers that the port budgets count from, and each corner takes its own.
read_scenes_again
begin_changes
repair_design_with_test_inputs
repair_timing -setup -setup_margin $::eco_setup_margin
repair_hold $::eco_hold_margin
route_changes repair
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
save_stage 6_eco
save_netlist 6_eco

extract_wires [stage_path 6_eco spef]
report_top_timing 6_eco
