# ============================================================================
# rif_port.toml : sign-off configuration of the port partition
# ============================================================================

include = "signoff/rif_port.limits.toml"
design  = "designs/rif_port.json"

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

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rif_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rif_port_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rif_port_capture.sdc"]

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
# Port budgets, derived from the top's
# ----------------------------------------------------------------------------
# The minimum delays in func are derived from the top's shortest paths at FF
# (specification, section 7.9), and each entry's first figure is the one
# that the partition's constraints give.
[[timing.port]]
name      = "hdr_*"
modes     = ["func"]
input_ns  = [-0.003, 0.42]
output_ns = [-0.002, 0.36]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "vrd_*"
modes     = ["func"]
input_ns  = [0.0, 0.52]
output_ns = [-0.002, 0.52]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.52]
output_ns = [-0.002, 0.52]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.027, 0.2]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "bc_*"
modes     = ["func"]
input_ns  = [0.033, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ev_*"
modes     = ["func"]
output_ns = [-0.015, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "init_done"
modes     = ["func"]
output_ns = [-0.015, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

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
