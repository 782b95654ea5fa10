# ============================================================================
# rif_port.toml : sign-off configuration of the port partition
# ============================================================================

include = "signoff/rif_port.limits.toml"
design  = "designs/rif_port.json"

[files]
synth = "build/rif_port/synth/rif_port.v"
def   = "build/rif_port/final/rif_port.def"
gds   = "build/rif_port/final/rif_port.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rif_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rif_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs a write into the row, so the project's own model is used.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "hdr_*"
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "vrd_*"
modes     = ["func"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name      = "bc_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "ev_*"
modes     = ["func"]
output_ns = [0.0, 0.45]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
