# ============================================================================
# rif_port_1200.toml : sign-off of the port partition at 1.2 GHz
# ============================================================================

include = ["signoff/rif_port_1200.limits.toml", "signoff/rif_port_common.toml"]
design  = "designs/rif_port_1200.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The functional constraints read the grade's period and budgets
[[mode]]
name = "func"
sdc  = ["constraints/rif_port_func.sdc"]
vars = { RIF_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/rif_port_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rif_port_capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's
# ----------------------------------------------------------------------------
# The minimum delays in func are derived from the top's shortest paths at FF
# (specification, section 7.9), and each entry's first figure is the one
# that the partition's constraints give. The maximum delays are the grade's
# (constraints/grade_1200.tcl).
[[timing.port]]
name      = "hdr_*"
modes     = ["func"]
input_ns  = [-0.003, 0.4]
output_ns = [-0.002, 0.365]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "vrd_*"
modes     = ["func"]
input_ns  = [0.0, 0.495]
output_ns = [-0.002, 0.487]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.495]
output_ns = [-0.002, 0.487]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.027, 0.15]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "bc_*"
modes     = ["func"]
input_ns  = [0.033, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ev_*"
modes     = ["func"]
output_ns = [-0.015, 0.28]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "init_done"
modes     = ["func"]
output_ns = [-0.015, 0.28]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
