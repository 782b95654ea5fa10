# ============================================================================
# stages.tcl : worst setup slack of each pipeline stage
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl

set stage $::env(FLOW_STAGE)
set out   $::env(STAGES_OUT)

load_stage $stage
read_sdc $::func_sdc
if {[llength [get_cells -quiet -hierarchical clkbuf_*]]} {
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Endpoint groups by stage of section 3 of the specification. A pattern is
# matched against each endpoint's full name.
set groups {
  input        {in_header* in_valid* u_in_gate*}
  hash         {hash_header* hash_need* g_way*u_sram*}
  read         {read_row* read_header* read_need* read_valid* read_posted*}
  ecc          {ecc_* g_way*ecc_*}
  compare      {cmp_*}
  verdict      {verdict_*}
  queue        {u_outcome_queue.g_entry* u_outcome_queue.write_ptr* u_outcome_queue.count*}
  ready_cone   {u_outcome_queue.read_ptr* u_outcome_queue.u_out_gate* u_outcome_queue.out_data* u_outcome_queue.cpl_data* u_outcome_queue.vrd_valid* u_outcome_queue.cpl_valid* ready_q*}
  broadcast    {u_broadcast_rx* u_table_clear*}
  outputs      {hdr_ready vrd_* cpl_* ev_* init_done}
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
set worst [dict create]
set counted 0
foreach end $ends {
  set name [get_full_name [get_property $end endpoint]]
  foreach {group patterns} $groups {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      set slack [get_property $end slack]
      if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack [get_full_name [get_property $end startpoint]] $name]
      }
      incr counted
      break
    }
  }
}

set handle [open $out w]
puts $handle [format "%-11s %9s  %s" group slack_ps "startpoint -> endpoint"]
foreach {group patterns} $groups {
  if {[dict exists $worst $group]} {
    lassign [dict get $worst $group] slack from to
    puts $handle [format "%-11s %9.1f  %s -> %s" $group $slack $from $to]
  } else {
    puts $handle [format "%-11s %9s" $group none]
  }
}
close $handle
puts "stages: $counted of [llength $ends] endpoints grouped, $out"
