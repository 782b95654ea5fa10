# ============================================================================
# final.tcl : top fill, final database and chain order
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/wagga_rif/scan.tcl
source flow/lib/report.tcl

set source $::env(FLOW_SOURCE)
set final  [file join $::work final]
file mkdir $final

set ::clock_tree_built 1
load_scenes $source $::modes $::corners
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
# router's patches
write_db  $final/wagga_rif.odb.tmp
write_def $final/wagga_rif.def.tmp
file rename -force $final/wagga_rif.odb.tmp $final/wagga_rif.odb
file rename -force $final/wagga_rif.def.tmp $final/wagga_rif.def
write_verilog $final/wagga_rif.v
write_top_scan_chains [file join $::work scan_chains.txt]
file copy -force [file join $::work scan_chains.txt] $final/wagga_rif.scan_chains
puts "flow: saved final from $source"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_wires $final/wagga_rif.spef
report_top_timing final/wagga_rif

# Hold of every path from an input or to an output at the fast corner, each
# end once, to set beside sign-off's figures
foreach mode $::flow_modes {
  set scene ${mode}_$::hold_corner
  set_mode $scene
  set report [file join $final wagga_rif.$scene.port_hold.rpt]
  report_checks -path_delay min -scenes $scene -from [all_inputs -no_clocks] -format end \
    -group_path_count 100000 -digits 1 > $report
  report_checks -path_delay min -scenes $scene -to [all_outputs] -format end \
    -group_path_count 100000 -digits 1 >> $report
}
