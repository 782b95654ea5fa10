# ============================================================================
# final.tcl : port partition fill and final database
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

set source $::env(FLOW_SOURCE)
set final  [file join $::work final]
file mkdir $final

load_stage $source [list $::setup_corner $::hold_corner]
set_dont_use $::dont_use
read_modes [list $::setup_corner $::hold_corner]
flow_hook before_final

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches. Each file is written under a temporary name and moved,
# because the top level reads this folder while it is being rebuilt.
write_db  $final/rif_port.odb.tmp
write_def $final/rif_port.def.tmp
file rename -force $final/rif_port.odb.tmp $final/rif_port.odb
file rename -force $final/rif_port.def.tmp $final/rif_port.def
write_scan_chains $final/rif_port.scan_chains
puts "flow: saved final from $source"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_wires $final/rif_port.spef
report_stage_timing final/rif_port

# Hold of every path from an input or to an output at the fast corner, each
# end once, to set beside sign-off's figures
foreach mode $::flow_modes {
  set scene ${mode}_$::hold_corner
  set_mode $scene
  set report [file join $final rif_port.$scene.port_hold.rpt]
  report_checks -path_delay min -scenes $scene -from [all_inputs -no_clocks] -format end \
    -group_path_count 100000 -digits 1 > $report
  report_checks -path_delay min -scenes $scene -to [all_outputs] -format end \
    -group_path_count 100000 -digits 1 >> $report
}
