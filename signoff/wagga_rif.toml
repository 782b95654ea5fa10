# ============================================================================
# wagga_rif.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/wagga_rif.limits.toml", "signoff/wagga_rif_power.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/wagga_rif/synth/wagga_rif.v"
def   = "build/wagga_rif/final/wagga_rif.def"
gds   = "build/wagga_rif/final/wagga_rif.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wagga_rif_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wagga_rif_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs a write into the row, so the project's own model is used.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name   = "rif_port"
lef    = "build/rif_port/views/rif_port.lef"
gds    = "build/rif_port/final/rif_port.gds"
lib    = { slow = "build/rif_port/views/rif_port_SS.lib", typical = "build/rif_port/views/rif_port_TT.lib", fast = "build/rif_port/views/rif_port_FF.lib" }
report = "build/signoff/rif_port/report.json"

# ----------------------------------------------------------------------------
# Port drivers, loads and shift budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each of chains 16 to 19 leaves the top through a lockup latch on its last flop's clock, which holds the last bit for half a period"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Power sources
# ----------------------------------------------------------------------------
# The bump feed points come from the power grid stage, and the committed
# copy must equal the one that the layout was built with
[[rebuilt]]
committed = "signoff/wagga_rif_power.toml"
built     = "build/wagga_rif/power_sources.toml"
