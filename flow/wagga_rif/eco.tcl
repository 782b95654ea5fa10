# ============================================================================
# eco.tcl : clock balance and timing repair on the routed top
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/wagga_rif/trunks.tcl
source flow/wagga_rif/balance.tcl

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
# The trunks and local trees were evened out on placement estimates, and the
# routed wires move them again. Each round below measures on the extraction
# that the round before left, and changes only what that can judge:
# - balance: whole balance buffers at the clock input of each subtree of the
#   strip (behind a clock gate or a tap's free buffer), to the aim that
#   leaves the largest miss smallest within the sizes' reach
#   (flow/wagga_rif/balance.tcl), and the ring's tree to its latest
#   register;
# - settle: the subtrees' driving cells and balance buffers get their size,
#   whole buffers go in or out where sizes cannot reach, the partition
#   trunk's last buffers are evened out alike, and whole buffers after the
#   core clock mux bring the strip's mean near the partitions' mean; in
#   shift the ring registers follow the strip's;
# - fine: the subtrees are sized again, and the ring is topped up in shift;
# - fast: the subtrees that the rounds at SS leave early at FF get a buffer
#   or another threshold where that narrows the wider corner's range;
# - offset rounds: whole buffers after the core clock mux in or out, or
#   their sizes, to the offset's target.
# A balance buffer in a chain, driving the next one, adds about 17 ps at SS
# (16.4 and 17.5 ps a buffer after the core clock mux on builds b12 and
# b10), against the nominal 27 ps of one driving a clock cell.
set ::chain_step 17
# The offset is brought within this of its target at SS, in at most as
# many rounds. The flow's offset read 5.3 and 6.3 ps above the flat check's
# at SS on runs r8 and r6, and the flat check's at FF lay 6.1 to 7.8 ps
# above its SS one, so a target of +2 ps puts both corners' flat figures
# about 3.5 ps either side of 0. The flow reads the partitions' registers
# from the view session's mean, and the flat check from the netlist with
# the same SPEF, which it reads about 2.5% shorter behind the pin (326.6
# against 334.4 ps at SS on r8's partition; sign-off's own extraction,
# read on the database, gives 331.8 ps).
set ::offset_target 2.0
set ::offset_aim    3
set ::offset_rounds 4
set_mode func_$::setup_corner
set core_root [clock_mux_net core_clk]
set ring_root [clock_mux_net ring_clk]
set ::routed_session 1
set roots [subtree_roots]
# The partition trunk's last buffers, each with its partition's clock pin
set pins {}
foreach inst [$block getInsts] {
  if {[string match partition_trunk_l3_* [$inst getName]]} {
    lappend pins [[$inst findITerm Y] getNet]
  }
}

begin_changes
coarse_subtree_balance $roots func_$::setup_corner subtree_balance $::balance_buffer $::chain_step
balance_branches $ring_root ring_clk func_$::setup_corner ring_balance
route_changes balance

# The strip's and the partitions' mean arrivals
proc strip_offset {} {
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
  puts [format "clock: strip registers %.1f ps, partition registers %.1f ps (%.1f to %.1f), offset %.1f ps" \
    [mean $strip] [mean $inside] [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside] \
    [expr {[mean $inside] - [mean $strip]}]]
  return [expr {[mean $inside] - [mean $strip]}]
}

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
  set_mode func_$::setup_corner
  return $count
}

begin_changes
size_subtree_balance $roots func_$::setup_corner subtree_balance
coarse_subtree_balance $roots func_$::setup_corner subtree_balance $::balance_buffer $::chain_step
# The routed partition trunk is evened out in the same way at its last
# buffers, each of which drives one partition's clock pin
coarse_subtree_balance $pins func_$::setup_corner partition_balance $::balance_buffer $::chain_step
set offset [strip_offset]
set count  [expr {max(0, int(floor(($offset - $::offset_target) / $::chain_step + 0.5)))}]
puts "clock: $count buffers after the core clock mux"
add_balance_buffers $core_root $count strip_balance
set ring_pins [sink_arrivals ring_clk func_$::setup_corner]
add_balance_buffers $ring_root [ring_buffers_needed $ring_pins] ring_balance
route_changes settle

# The subtrees are sized once more on the new wires. Then the strip's mean
# is brought to the partitions' in rounds, each judged on the extraction of
# the round before. Each round reads how far the sizes of the buffers after
# the core clock mux reach either way, and takes whole buffers in or out,
# at the step that the last round measured, only where the sizes of the
# chain that results cannot reach the target; otherwise it sizes those
# buffers, one after the other, and stops once no size changes. Before, a
# round that could only size repeated the same sizes and left the offset at
# -5.6 ps (run r8). The trunk's own buffers keep their size, so that its
# edges stay as sharp at SS as at FF.
begin_changes
size_subtree_balance $roots func_$::setup_corner subtree_balance
size_subtree_balance $pins func_$::setup_corner partition_balance
add_balance_buffers $ring_root [ring_buffers_needed $ring_pins] ring_topup
route_changes fine

# The subtrees early at FF take, together, the buffers and thresholds that
# leave the wider of the two corners' ranges of subtree means narrowest
# (flow/wagga_rif/balance.tcl). The offset rounds below move every subtree
# together and leave the ranges as they are.
begin_changes
fast_corner_balance $roots func_$::setup_corner func_$::hold_corner subtree_balance $::balance_buffer
route_changes fast

set step $::chain_step
set last_offset $offset
set last_count $count
for {set round 1} {$round <= $::offset_rounds} {incr round} {
  set offset [strip_offset]
  if {$last_count != 0 && ($last_offset - $offset) / $last_count > 0.5 * $::chain_step} {
    set step [expr {($last_offset - $offset) / $last_count}]
  }
  if {abs($offset - $::offset_target) <= $::offset_aim} {
    break
  }
  set balance [lsort [lmap inst [$block getInsts] {
    if {[string match strip_balance* [$inst getName]]} { $inst getName } else { continue }
  }]]
  set sample {}
  foreach root $roots {
    lappend sample {*}[tap_sample $root 4]
  }
  set base [sample_mean $sample func_$::setup_corner]
  # The strip's mean with every buffer of the chain at the largest and at
  # the smallest size, each buffer then put back; the two give the reach of
  # the chain's sizes, whichever is quicker
  set originals [lmap name $balance {get_property [get_cells $name] ref_name}]
  set reach {}
  foreach size [list [lindex $::buffer_sizes end] [lindex $::buffer_sizes 0]] {
    foreach name $balance {
      replace_cell [get_cells $name] [regsub {^BUF[^_]*} [get_property [get_cells $name] ref_name] $size]
    }
    lappend reach [expr {[llength $balance] ? [sample_mean $sample func_$::setup_corner] - $base : 0.0}]
  }
  foreach name $balance original $originals {
    replace_cell [get_cells $name] $original
  }
  set quick [tcl::mathfunc::min {*}$reach]
  set slow  [tcl::mathfunc::max {*}$reach]
  # Whole buffers in or out, each at the measured step, where the sizes of
  # the chain that results cannot reach the target; the sizes' reach is
  # taken to follow the chain's length
  set pick 0
  set pick_cost Inf
  set chain [llength $balance]
  for {set count [expr {-$chain}]} {$count <= 3} {incr count} {
    set share [expr {$chain ? double($chain + $count) / $chain : 0.0}]
    set high [expr {$offset - $count * $step - $quick * $share}]
    set low  [expr {$offset - $count * $step - $slow * $share}]
    set miss [expr {$::offset_target < $low ? $low - $::offset_target : ($::offset_target > $high ? $::offset_target - $high : 0.0)}]
    set cost [expr {$miss + 0.5 * abs($count)}]
    if {$cost < $pick_cost} {
      set pick $count
      set pick_cost $cost
    }
  }
  puts [format "clock: offset round %d, %.1f ps, %d buffers after the core clock mux reach %+.1f to %+.1f ps by size, %+d at %.1f ps each" \
    $round $offset $chain $quick $slow $pick $step]
  set count $pick
  # Sizes are tried one buffer after the other, each keeping the best of
  # those before it, and the whole chain is put back until the round's
  # changes begin
  set sizes {}
  if {$count == 0} {
    set aim [expr {$base + $offset - $::offset_target}]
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
      lappend sizes $best
      puts [format "clock: offset round %d, %s sized to %s, %.1f ps from the aim on the sample" $round $name $best $best_cost]
    }
    foreach name $balance original $originals {
      replace_cell [get_cells $name] $original
    }
    if {$sizes eq $originals} {
      puts "clock: offset round $round changes no size, the offset stays"
      break
    }
  }
  begin_changes
  if {$count > 0} {
    add_balance_buffers $core_root $count strip_balance
  } elseif {$count < 0} {
    remove_balance_buffers [lrange $balance 0 [expr {-$count - 1}]]
  } else {
    foreach name $balance size $sizes {
      replace_cell [get_cells $name] $size
    }
  }
  set last_offset $offset
  set last_count $count
  route_changes offset$round
}

# In shift the ring registers follow the strip's: the buffers after the ring
# clock mux take, one after the other, the size that brings a sample of the
# ring's registers nearest a sample of the strip's, on the last extraction
proc shift_sample_mean {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene shift_$::setup_corner -digits 3 [get_pins $pin] }
    if {[regexp {\(scan_clk4 \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  if {!$count} {
    error "clock: no scan_clk4 arrival at the sample"
  }
  return [expr {$total / $count}]
}

set ring_sample {}
set strip_sample {}
set i 0
dict for {pin time} [sink_arrivals core_clk func_$::setup_corner] {
  if {[incr i] % 40 == 0 && ![get_property [get_property [get_pins $pin] instance] is_macro]} {
    lappend strip_sample $pin
  }
}
set i 0
foreach pin [dict keys $ring_pins] {
  if {[incr i] % 4 == 0} {
    lappend ring_sample $pin
  }
}
# The balance buffers stand in a chain at the ring clock mux's output, on
# either side of the net that was its output before them
set chain {}
set net $ring_root
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^ring_(balance|topup)} [[$driver getInst] getName]]} {
    break
  }
  set chain [linsert $chain 0 [$driver getInst]]
  set net [[[$driver getInst] findITerm A] getNet]
}
set net $ring_root
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^ring_(balance|topup)} [$inst getName]]} {
      set next $inst
    }
  }
  if {$next eq ""} {
    break
  }
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}
begin_changes
set_mode shift_$::setup_corner
set aim [shift_sample_mean $strip_sample]
set late [expr {[shift_sample_mean $ring_sample] - $aim}]
set out [expr {min([llength $chain], int(floor($late / $::chain_step + 0.5)))}]
if {$out > 0} {
  # The ring is later than the strip by a whole buffer or more: the last
  # buffers of the chain come out, and the rest keep their size
  set gone [lmap inst [lrange $chain end-[expr {$out - 1}] end] { $inst getName }]
  puts [format "clock: ring %.1f ps after the strip on the sample in shift, %d buffers out" $late $out]
  remove_balance_buffers $gone
  set chain {}
}
foreach inst $chain {
  set cell [get_cells [$inst getName]]
  set best [get_property $cell ref_name]
  set best_cost [expr {abs([shift_sample_mean $ring_sample] - $aim)}]
  foreach size [size_choices $inst] {
    replace_cell $cell $size
    set cost [expr {abs([shift_sample_mean $ring_sample] - $aim)}]
    if {$cost < $best_cost - 0.5} {
      set best $size
      set best_cost $cost
    }
  }
  replace_cell $cell $best
  puts [format "clock: %s sized to %s, ring %.1f ps from the strip on the sample in shift" [$inst getName] $best $best_cost]
}
set_mode func_$::setup_corner
route_changes ring
ring_buffers_needed $ring_pins
strip_offset
report_trunk_arrivals eco

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Worst slack of the paths through a pin (or to it) over the scenes given,
# in ps, or an empty string where no scene times such a path
proc path_slack {pin kind scenes {side -through}} {
  set worst {}
  foreach scene $scenes {
    with_output_to_variable text {
      report_checks -path_delay $kind -scenes $scene $side $pin -digits 2
    }
    foreach {- value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# The hold repair chooses its delay cell by its own measure and not by the
# setup that the cell costs. At 1.2 GHz it put an HB1 (about 45 ps at SS)
# on the ready inputs of ports 0 to 3, which missed the hold margin by about
# 4 ps, and left those paths 2.3 ps under the setup goal in flat timing
# (build b15). Each new hold cell on a path under the setup margin in func
# at SS takes the cell of least delay in the list of hold cells that still
# keeps the hold margin on every path through it in every mode and corner,
# and only where that gains setup. The repair also resizes the top's input
# buffers into hold cells (an HB2 on vrd7_ready, 67.8 ps at SS), and these
# are trimmed alike.
proc trim_hold_cells {before} {
  set setup_scenes [list func_$::setup_corner shift_$::setup_corner capture_$::setup_corner]
  set hold_scenes [flow_scenes]
  set trimmed 0
  set looked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set rank [lsearch -exact $::hold_cells $master]
    if {$rank <= 0 || ([dict exists $before $name] && [dict get $before $name] eq $master)} {
      continue
    }
    incr looked
    set pin [get_pins $name/Y]
    set setup [path_slack $pin max [list func_$::setup_corner]]
    if {$setup eq "" || $setup >= $::eco_setup_margin} {
      continue
    }
    set cell [get_cells $name]
    set setup [path_slack $pin max $setup_scenes]
    set best $master
    foreach choice [lrange $::hold_cells 0 [expr {$rank - 1}]] {
      replace_cell $cell $choice
      set hold [path_slack $pin min $hold_scenes]
      set gain [path_slack $pin max $setup_scenes]
      if {$hold ne "" && $hold >= $::eco_hold_margin && $gain ne "" && $gain > $setup} {
        set best $choice
        puts [format "eco: hold cell %s from %s to %s, setup %.1f to %.1f ps, hold %.1f ps" \
          $name $master $choice $setup $gain $hold]
        incr trimmed
        break
      }
    }
    replace_cell $cell $best
  }
  puts "eco: $trimmed of $looked new or resized hold cells on paths under the setup margin took a smaller delay cell"
}

# Hold is repaired here alone, on extracted wires and balanced trees. The
# constraints are read again first, because the balance buffers move the
# registers that the port budgets count from, and each corner takes its own.
read_scenes_again
begin_changes
repair_design_with_test_inputs

# Flat timing counts the top's outputs from the register nearest the mean
# clock arrival, which may sit behind a partition's trunk. The valid
# outputs, which the strip's port reset gates inside each partition, then
# carry the OCV of both unshared trunks, which the top's own timing, counted
# from a strip register, leaves out. Their repair works to the flat figure,
# and the budget is set back after it.
set_mode func_$::setup_corner
set reference [at_mean_arrival core_clk]
set gated_outputs [get_ports {vrd*_valid cpl*_valid}]
set_output_delay {*}$reference -max [expr {$::top_result_out + $::trunk_ocv}] $gated_outputs
unset_dont_use $::slvt_cells
set_dont_use $::sequential_dont_use
repair_timing -setup -setup_margin $::eco_setup_margin
set_dont_use $::dont_use
set_output_delay {*}$reference -max $::top_result_out $gated_outputs
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] [[$inst getMaster] getName]
}

# Sign-off's extraction reads the partitions' trunk nets with about 7% more
# capacitance than the flow's (51.5 against 48.3 fF on partition_trunk_l0_0),
# and so the partitions' clock pins about 12 ps later at FF (u_port3 at
# 172.2 against 160.5 ps). On the top of commit 2712c74 this took the header
# inputs' hold from +8.3 ps in the flow to -2.7 ps at sign-off. Hold repair
# in func at FF therefore keeps that much more margin at the partitions'
# clock pins, and sets it back after the repair.
set hold_uncertainty     8
set partition_hold_extra 6
set_mode func_$::hold_corner
set partition_clocks [get_pins u_port*/core_clk]
set probe [get_pins {u_port3/hdr_data[121]}]
set before [path_slack $probe min [list func_$::hold_corner] -to]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $partition_hold_extra}] $partition_clocks
set after [path_slack $probe min [list func_$::hold_corner] -to]
if {$before eq "" || $after eq "" || $before - $after < $partition_hold_extra - 0.5} {
  error "eco: the partitions' extra hold margin did not reach u_port3/hdr_data\[121\] ($before, then $after ps)"
}
puts [format "eco: hold at u_port3/hdr_data\[121\] %.1f ps, %.1f ps with the partitions' extra margin" $before $after]

repair_hold $::eco_hold_margin
trim_hold_cells $before_hold

set_mode func_$::hold_corner
unset_clock_uncertainty -hold $partition_clocks
set after [path_slack $probe min [list func_$::hold_corner] -to]
puts [format "eco: hold at u_port3/hdr_data\[121\] %.1f ps after the repair, on the SDC's margin" $after]

# Sign-off also reads the strip's trunk branches apart from the flow: a scan
# hop from u_slice4.stamp[28] to u_slice3.return_out_data[13]/SI had +10.3 ps
# of hold at FF in the flow and -0.6 ps at sign-off (build b17), with the
# launch 6 ps earlier and the capture 5 ps later. A scan hop has the whole
# period for setup, so each one under the hold margin plus scan_hop_extra
# takes a hold cell in front of its SI pin.
set scan_hop_extra 8
set scan_hop_cell  HB1xp67_ASAP7_75t_R
set scan_hop_target [expr {$::eco_hold_margin + $scan_hop_extra}]
with_output_to_variable text {
  report_checks -path_delay min -scenes func_$::hold_corner -to [get_pins */SI] \
    -group_path_count 10000 -endpoint_path_count 1 -format end -slack_max $scan_hop_target -digits 2
}
set hops {}
foreach {- name value} [regexp -all -inline -line {^(\S+/SI) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
  lappend hops $name $value
}
if {[llength $hops] == 0 && ![regexp {No paths found} $text]} {
  error "eco: no scan hop slack could be read from the report"
}
foreach {name value} $hops {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "eco: scan hop pin $name not found"
  }
  insert_buffer -buffer_cell $scan_hop_cell -load_pins $pin -buffer_name scan_hop_hold -net_name scan_hop_hold
}
puts [format "eco: %d scan hops under %.1f ps of hold took a hold cell" [expr {[llength $hops] / 2}] $scan_hop_target]
route_changes repair

# The repair round's own wires are checked once more for slew and
# capacitance (release run r7 found the core clock mux's test_mode input at
# 327 ps against 320, behind a BUFx2 that the repair round had put there).
# That repair does not look at setup: on build b17 it put a BUFx2
# (load_slew10980, 93 ps at SS) on bc_data[123] into u_port0, which left
# +29.2 ps in flat timing at 1.2 GHz against the +42 ps goal. Each buffer
# that it adds on a path under the setup margin then takes the size of best
# setup that still keeps the hold margin.
proc size_drv_buffers {before sizes} {
  set setup_scenes [list func_$::setup_corner shift_$::setup_corner capture_$::setup_corner]
  set hold_scenes [flow_scenes]
  set sized 0
  set looked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] || ![string match BUF* $master]} {
      continue
    }
    incr looked
    set pin [get_pins $name/Y]
    set setup [path_slack $pin max $setup_scenes]
    if {$setup eq "" || $setup >= $::eco_setup_margin} {
      continue
    }
    set cell [get_cells $name]
    set best $master
    set best_setup $setup
    foreach choice $sizes {
      replace_cell $cell $choice
      set hold [path_slack $pin min $hold_scenes]
      set gain [path_slack $pin max $setup_scenes]
      if {$hold ne "" && $hold >= $::eco_hold_margin && $gain ne "" && $gain > $best_setup} {
        set best $choice
        set best_setup $gain
      }
    }
    replace_cell $cell $best
    if {$best ne $master} {
      puts [format "eco: slew buffer %s from %s to %s, setup %.1f to %.1f ps" $name $master $best $setup $best_setup]
      incr sized
    }
  }
  puts "eco: $sized of $looked new slew buffers sized for setup"
}

set before_drv {}
foreach inst [$block getInsts] {
  dict set before_drv [$inst getName] 1
}
begin_changes
repair_design_with_test_inputs
size_drv_buffers $before_drv {BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                              BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
route_changes drv
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
save_stage 6_eco
save_netlist 6_eco

extract_wires [stage_path 6_eco spef]
report_top_timing 6_eco
