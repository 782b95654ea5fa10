# ============================================================================
# wagga_rif_synth.tcl : gatesyn synthesis of the top, partitions as blocks
# ============================================================================

set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep the polarity and names of the source, so that the netlist
# can be proved against the RTL and every register maps to one scan flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The strip units stay whole, so that every cell carries its unit's name and
# the floorplan can give each unit its region.
set_keep_hierarchy {rif_slice rif_ring_node rif_update_ring rif_update_core rif_core_access}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
# The partition is a hardened block, known by its Liberty view alone
read_rtl -top wagga_rif -blackbox rif_port {*}$::env(SYNTH_RTL)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) -read_dir [file dirname [file normalize $sdc]] $sdc
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/wagga_rif.stat
report_checks -path_delay max -group_count 20 > $out_dir/wagga_rif.setup.rpt
write_netlist -flat -paths $out_dir/wagga_rif.v
