# ============================================================================
# equiv.mk : equivalence of both levels in the capture cycle
# ============================================================================

EQUIV_DIR          := $(BUILD)/checks/equiv_capture
EQUIV_THREADS      ?= 4
EQUIV_CAPTURE_WALL ?= 900
EQUIV_PORT_NETLIST ?= $(PORT_VIEWS)/rif_port.v
EQUIV_TOP_NETLIST  ?= $(TOP_FINAL)/wagga_rif.v
EQUIV_TOP_RTL      ?= $(TOP_RTL)
EQUIV_TOP_STAGES   ?= $(TOP_DIR)/synth/stages

# ----------------------------------------------------------------------------
# Capture cycle
# ----------------------------------------------------------------------------
# The clock muxes pass the shift clocks, the tester holds the functional
# clocks low and scan_en is low, so every register must take the next state
# that the RTL gives it. The scan outputs carry shift data alone and are
# taken off both sides. The top is proved with the partition as a black
# box, since each partition is proved on its own.
EQUIV_PORT_HELD  := test_mode=1 scan_en=0 core_clk=0
EQUIV_TOP_HELD   := test_mode=1 scan_en=0 core_clk=0 ring_clk=0
EQUIV_TOP_CLOCKS := scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4

.PHONY: check-equiv-capture check-equiv-capture-negative
check-equiv-capture check-equiv-capture-negative: THREADS = $(EQUIV_THREADS)
check-equiv-capture check-equiv-capture-negative: EQUIV_WALL_S = $(EQUIV_CAPTURE_WALL)

check-equiv-capture: | kit
	$(call equivalence_job,rif_port,$(PORT_RTL),$(EQUIV_PORT_NETLIST),$(PORT_DIR)/synth/stages,$(EQUIV_DIR)/rif_port,scan_clk,$(EQUIV_PORT_HELD),scan_out)
	$(call equivalence_job,wagga_rif,$(EQUIV_TOP_RTL),$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_STAGES),$(EQUIV_DIR)/wagga_rif,$(EQUIV_TOP_CLOCKS),$(EQUIV_TOP_HELD),scan_out,rif_port)
	@status=0; \
	  $(call equivalence_proof,$(EQUIV_DIR)/rif_port) > /dev/null || status=1; \
	  $(call equivalence_proof,$(EQUIV_DIR)/wagga_rif) > /dev/null || status=1; \
	  { echo "rif_port: $(EQUIV_PORT_NETLIST)"; \
	    cat $(EQUIV_DIR)/rif_port/outcome.txt 2>/dev/null || echo "proof: missing"; echo; \
	    echo "wagga_rif: $(EQUIV_TOP_NETLIST), rif_port as a black box"; \
	    cat $(EQUIV_DIR)/wagga_rif/outcome.txt 2>/dev/null || echo "proof: missing"; } | tee $(EQUIV_DIR)/report.txt; \
	  exit $$status

# ----------------------------------------------------------------------------
# Negative case
# ----------------------------------------------------------------------------
# One flop of the partition enabled by test_mode takes its scan input in
# capture, so the proof must find a difference
EQUIV_BAD    := $(EQUIV_DIR)/negative
EQUIV_MUTANT := verdict_valid$$_SDFF_PP0_

check-equiv-capture-negative: | kit
	@mkdir -p $(EQUIV_BAD)
	tclsh tests/cases/equiv_capture_scan_enable.tcl $(EQUIV_PORT_NETLIST) $(EQUIV_BAD)/rif_port.v '$(EQUIV_MUTANT)'
	$(call equivalence_job,rif_port,$(PORT_RTL),$(EQUIV_BAD)/rif_port.v,$(PORT_DIR)/synth/stages,$(EQUIV_BAD)/rif_port,scan_clk,$(EQUIV_PORT_HELD),scan_out)
	! $(call equivalence_proof,$(EQUIV_BAD)/rif_port)
	$(call expect_failure,$(EQUIV_BAD)/rif_port/outcome.txt,tests/cases/equiv_capture_scan_enable.expect)
