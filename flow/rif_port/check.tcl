# ============================================================================
# check.tcl : port partition checks after placement
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl
source flow/lib/checks.tcl

set mode  $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)
load_stage $stage

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
read_sdc_counted [set ::${mode}_sdc]
check_constraints [stage_path $stage.$mode check_setup.rpt]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  check_legal_placement [stage_path $stage placement.rpt]
  check_macros {*g_way\\[0\\]* R180 *g_way\\[2\\]* R180 *g_way\\[1\\]* MX *g_way\\[3\\]* MX}
  check_supplies {VDD VSS} [stage_path $stage grid]
}

check_result "$stage $mode"
