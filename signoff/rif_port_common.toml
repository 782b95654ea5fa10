# ============================================================================
# rif_port_common.toml : partition sign-off settings of both grades
# ============================================================================

# The build folder; CI builds in a tree of its own and passes it with -D
[vars]
build = "build"

[files]
synth = "$build/rif_port/synth/rif_port.v"
def   = "$build/rif_port/final/rif_port.def"
gds   = "$build/rif_port/final/rif_port.gds"

# The ECO stage only adds cells to the routed database
[frozen]
start  = "$build/rif_port/5_route.def"
keep   = ["logic", "placement", "pins", "outline"]
reason = "the last changes are made on the routed database, whose cells stay in place"

# scan_en must settle within the idle period less the tester's skew, counted
# from the top's last edge (2 ns to the idle period, then 10 ns less 0.3 ns)
[timing]
max_delay_ns = 11.7

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs a write into the row, so the project's own model is used.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Test-mode port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# In capture the tester drives and strobes the streams as in shift, and the
# strip's ports and scan_en carry the budgets derived from the top's
[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["capture"]
input_ns  = [0.0, 8.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "bc_*"
modes     = ["capture"]
input_ns  = [0.0, 8.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ev_*"
modes     = ["capture"]
output_ns = [0.0, 8.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "init_done"
modes     = ["capture"]
output_ns = [0.0, 8.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_en"
modes     = ["capture"]
input_ns  = [2.0, 6.85]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain leaves the partition through a lockup latch on the shift clock, which holds the last bit for half a period"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
