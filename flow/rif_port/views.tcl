# ============================================================================
# views.tcl : port partition abstract and timing view of one corner
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl

set corner $::env(FLOW_CORNER)
set source $::env(FLOW_SOURCE)
set views  [file join $::work views]
file mkdir $views

# One corner a session, so that each view holds its own corner's delays
load_stage $source [list $corner]

# The driver of the partition's ports belongs to the top, so the constraints
# are read without it
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::func_sdc
set_propagated_clock [all_clocks]
if {[string match *route* $source]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${::block}_$corner -cell_name $::block \
  [file join $views ${::block}_$corner.lib]

if {$corner eq $::setup_corner} {
  write_abstract_lef -bloat_occupied_layers [file join $views $::block.lef]
}
puts "flow: views of $source at $corner"
