# ============================================================================
# wagga_rif_1200.toml : sign-off of the top level at 1.2 GHz
# ============================================================================

include = ["signoff/wagga_rif_1200.limits.toml", "signoff/wagga_rif_common.toml", "signoff/wagga_rif_power.toml"]
design  = "designs/wagga_rif_1200.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The functional constraints read the grade's period and budgets
[[mode]]
name = "func"
sdc  = ["constraints/wagga_rif_func.sdc"]
vars = { RIF_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/wagga_rif_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/wagga_rif_capture.sdc"]

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The top is routed against the partition's abstract with its obstructions
# clipped to the outline and every shape that the partition draws past the
# outline (rail and strap ends) added as it is. Each corner's view holds the
# arcs of all three modes, since one view serves every mode's run.
[[macro]]
name   = "rif_port"
lef    = "$build/wagga_rif/rif_port.lef"
gds    = "$build/rif_port/final/rif_port.gds"
lib    = { slow = "$build/rif_port/views/rif_port_all_SS.lib", typical = "$build/rif_port/views/rif_port_all_TT.lib", fast = "$build/rif_port/views/rif_port_all_FF.lib" }
report = "$build/signoff/rif_port_1200/report.json"
