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
