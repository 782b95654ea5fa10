# ============================================================================
# wagga_rif_eco.toml : sign-off of the release 1.3 top ECO
# ============================================================================

include = ["signoff/wagga_rif.limits.toml", "signoff/wagga_rif_power.toml"]
design  = "$build/wagga_rif_eco/design.json"
patience = 3

# The five shift clocks come from one tester period at fixed phases, so the
# paths between the groups in capture are timed paths, not crossings
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3", "scan_clk4"]]

# The build folder; CI builds in a tree of its own and passes it with -D
[vars]
build = "build"

# The reference netlist is the patched RTL synthesized for the top alone
[files]
synth = "$build/wagga_rif_eco/synth/wagga_rif.v"
def   = "$build/wagga_rif_eco/final/wagga_rif.def"
gds   = "$build/wagga_rif_eco/final/wagga_rif.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# The ECO changes the released top's routed database, read from its DEF.
# The base's fill comes out so that new cells find free sites, and the fill
# stage puts it back. The placement check passes over fill cells, and the
# clock tree, whose leaf nets take the new registers as sinks, is not kept,
# so no exception is listed.
[frozen]
start  = "$build/wagga_rif/final/wagga_rif.def"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.3 is an ECO on release 1.2's routed top"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# 24 registers and about 25 gates in each of the eight slices, with the hold
# cells that repair adds
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.2's setup margin at SS in the functional mode stays
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wagga_rif_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wagga_rif_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/wagga_rif_capture.sdc"]

# The capture cycle runs on the shift clocks' waveforms and figures
[[timing.clock]]
name           = "scan_clk*"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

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

# The top is routed against the partition's abstract with its obstructions
# clipped to the outline and every shape that the partition draws past the
# outline (rail and strap ends) added as it is. Each corner's view holds the
# arcs of all three modes, since one view serves every mode's run.
[[macro]]
name   = "rif_port"
lef    = "$build/wagga_rif/rif_port.lef"
gds    = "$build/rif_port/final/rif_port.gds"
lib    = { slow = "$build/rif_port/views/rif_port_all_SS.lib", typical = "$build/rif_port/views/rif_port_all_TT.lib", fast = "$build/rif_port/views/rif_port_all_FF.lib" }
report = "$build/signoff/rif_port/report.json"

# ----------------------------------------------------------------------------
# Port drivers, loads and shift budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# In shift the tester changes every input 2 ns after its group's shift edge
# and strobes every output in the 2 ns before the next edge
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [2.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# The tester keeps its shift edges in capture
[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [2.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ring_in_data[48]", "ring_in_data[49]", "ring_in_data[50]", "ring_in_data[51]", "ring_in_data[52]", "ring_in_data[53]", "ring_in_data[54]", "ring_in_data[55]", "ring_in_data[56]", "ring_in_data[57]", "ring_in_data[58]", "ring_in_data[59]", "ring_in_data[60]", "ring_in_data[61]", "ring_in_data[62]"]
reason = "bits 62 to 48 of a ring transfer are zero by the ring's format, and the ring node does not decode them"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "both resets are asynchronous at the pins and enter only their own domain's reset synchronizer, which asserts at once and releases on its clock"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.rst_n", "u_ring_reset_sync.rst_n"]
modes  = ["func"]
reason = "each domain's synchronized reset reaches the other domain only through the two-flop synchronizer of that domain's reset view (u_core_reset_cross, u_ring_reset_cross)"

# In test both pins are held high. Each still enters only its own reset
# synchronizer, which scan_clk4 clocks through the clock muxes
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["capture"]
reason = "both resets are asynchronous at the pins, are held high through the test and enter only their own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_update_ring.commit_toggle", "u_ring_node.request_toggle", "u_update_core.ack_toggle", "u_core_access.answer_toggle", "u_update_core.tables_ready"]
reason = "the commit, request, acknowledge and answer toggles and the tables-ready level are registers, each sampled by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_update_ring.commit_data", "u_update_ring.commit_ports"]
reason = "the encoded row and port mask are held from the commit toggle until the acknowledge returns, and are captured by the clock gate and select that the synchronized commit toggle opens"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "a core access is held from its request toggle until the answer returns, and is taken by the enable that the synchronized request toggle raises"

[[crossing]]
scheme = "qualified"
from   = ["u_core_access.answer_data"]
reason = "the answer is held until the next request, which waits for the answer toggle, and is loaded into the read response by the enable that the synchronized answer toggle raises"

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
built     = "$build/wagga_rif/power_sources.toml"
