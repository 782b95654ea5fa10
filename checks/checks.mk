# ============================================================================
# checks.mk : floorplan, scan shift and reset checks
# ============================================================================

include tools/checks.mk

BUILD        ?= build
CHECKS_DIR   := $(BUILD)/checks
OPENROAD_EXE ?= openroad
CHECK_SEED   ?= 1

CHECK_PORT_DEF    ?= $(BUILD)/rif_port/3_place.def
CHECK_PORT_CHAINS ?= $(BUILD)/rif_port/scan_chains.txt
CHECK_PORT_NET    ?= $(BUILD)/rif_port/3_place.v
CHECK_TOP_DEF     ?= $(BUILD)/wagga_rif/3_place.def
CHECK_TOP_LEF     ?= $(PARTITION_LEF)
CHECK_TOP_NET     ?= $(BUILD)/wagga_rif/synth/wagga_rif.v
CHECK_TOP_PLACED  ?= $(BUILD)/wagga_rif/3_place.v
CHECK_TOP_CHAINS  ?= $(BUILD)/wagga_rif/scan_chains.txt

.PHONY: checks checks-negative
checks: check-floorplan-rif_port check-scan-rif_port check-xreset check-xreset-netlist
checks-negative: check-floorplan-negative check-scan-negative check-xreset-negative check-xreset-netlist-negative

# $(call expect_failure,LOG,EXPECTED): passes only when the check failed and
# printed every line pattern of EXPECTED
define expect_failure
	@while read -r pattern; do \
	  grep -qE -- "$$pattern" $(1) || { echo "negative: $(1) lacks '$$pattern'"; exit 1; }; \
	done < $(2)
	@echo "negative: $(1) failed as expected"
endef

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# $(call floorplan_check,LEVEL,DEF,LOG,ENV), one shell command
define floorplan_check
( mkdir -p $(dir $(3)); status=0; \
  CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_KIT=$(KIT) $(4) \
  $(OPENROAD_EXE) -no_splash -threads 4 -exit checks/floorplan.tcl > $(3) 2>&1 || status=$$?; \
  grep -E '^(PASS|FAIL|floorplan|Error)' $(3) || tail -20 $(3); exit $$status )
endef

.PHONY: check-floorplan-rif_port check-floorplan-wagga_rif check-floorplan-negative
check-floorplan-rif_port: | kit
	$(call floorplan_check,rif_port,$(CHECK_PORT_DEF),$(CHECKS_DIR)/floorplan_rif_port.log,CHECK_CHAINS=$(CHECK_PORT_CHAINS))

check-floorplan-wagga_rif: | kit
	$(call floorplan_check,wagga_rif,$(CHECK_TOP_DEF),$(CHECKS_DIR)/floorplan_wagga_rif.log,PARTITION_LEF=$(CHECK_TOP_LEF))

check-floorplan-negative: | kit
	! $(call floorplan_check,rif_port,tests/cases/floorplan_bad_rif_port.def,$(CHECKS_DIR)/negative/floorplan_rif_port.log,)
	$(call expect_failure,$(CHECKS_DIR)/negative/floorplan_rif_port.log,tests/cases/floorplan_bad_rif_port.expect)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# Run-time copies of the kit's cell models, one for each threshold. The kit
# ships RVT models only, and the other thresholds differ in timing alone.
CELL_MODELS := $(KIT_HOME)/verilog/stdcell
CHECK_CELLS := $(BUILD)/checks/cells

$(CHECK_CELLS)/models.f:
	@mkdir -p $(@D)
	for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(@D)/$${name}_R.v; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${name}_$$vt.v; \
	  done; \
	done
	ls $(@D)/*.v > $@

# $(call scan_shift,LEVEL,NETLIST,CHAIN_FILES,WORK_DIR,FLAGS), one shell command
define scan_shift
( rm -rf $(4) && mkdir -p $(4) && \
  tclsh checks/scan_shift/chains.tcl $(1) $(4)/chains.svh $(3) && \
  { cat $(CHECK_CELLS)/models.f; echo sim/fakeram_256x128.sv; for file in $(2); do echo $$file; done; \
    echo +incdir+$(4); echo checks/scan_shift/scan_shift_tb.sv; } > $(4)/files.f || exit 2; \
  status=0; \
  $(call check_simulate,$(4)/files.f,scan_shift_tb,$(4)/sim.log,$(CHECK_SEED),$(NETLIST_SIM_FLAGS) $(5)) \
    || status=$$?; \
  grep -E '^(PASS|FAIL|scan shift)' $(4)/sim.log || tail -20 $(4)/sim.log; \
  test $$status -eq 0 && grep -qE '^scan shift: [0-9]+ chains, 0 failed' $(4)/sim.log )
endef

.PHONY: check-scan-rif_port check-scan-wagga_rif check-scan-negative
check-scan-rif_port: $(CHECK_CELLS)/models.f
	$(call scan_shift,rif_port,$(CHECK_PORT_NET),$(CHECK_PORT_CHAINS),$(CHECKS_DIR)/scan_rif_port)

# The top's run takes the partition's netlist for each of its copies
check-scan-wagga_rif: $(CHECK_CELLS)/models.f
	$(call scan_shift,wagga_rif,$(CHECK_TOP_PLACED) $(CHECK_PORT_NET),$(CHECK_PORT_CHAINS) $(CHECK_TOP_CHAINS),$(CHECKS_DIR)/scan_wagga_rif,+define+SCAN_TOP)

check-scan-negative: $(CHECK_CELLS)/models.f
	@mkdir -p $(CHECKS_DIR)/negative
	tclsh tests/cases/scan_skip_flop.tcl $(CHECK_PORT_NET) $(CHECK_PORT_CHAINS) \
	  $(CHECKS_DIR)/negative/scan_skip_flop.v
	! $(call scan_shift,rif_port,$(CHECKS_DIR)/negative/scan_skip_flop.v,$(CHECK_PORT_CHAINS),$(CHECKS_DIR)/negative/scan_rif_port)
	$(call expect_failure,$(CHECKS_DIR)/negative/scan_rif_port/sim.log,$(CHECKS_DIR)/negative/scan_skip_flop.v.expect)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
# The RTL runs with the project's SRAM and clock gate models. The netlist
# run joins the top's synthesized netlist to the partition's netlist and
# takes the clock gate from the kit's cell models.
XRESET_SOURCE ?= rtl
XRESET_RTL    := $(shell python3 flow/lib/rtl_files.py wagga_rif $(XRESET_SOURCE))

# $(call xreset,FILES,WORK_DIR,FLAGS), one shell command
define xreset
( rm -rf $(2) && mkdir -p $(2) && \
  for file in $(1) checks/xreset/xreset_tb.sv; do echo $$file; done > $(2)/files.f || exit 2; \
  status=0; \
  $(call check_simulate,$(2)/files.f,xreset_tb,$(2)/sim.log,$(CHECK_SEED),$(3)) || status=$$?; \
  grep -E '^(PASS|FAIL|unknown|xreset)' $(2)/sim.log || tail -20 $(2)/sim.log; \
  test $$status -eq 0 && grep -qE '^xreset: [0-9]+ groups, 0 failed' $(2)/sim.log )
endef

.PHONY: check-xreset check-xreset-netlist check-xreset-negative check-xreset-netlist-negative
check-xreset:
	$(call xreset,$(XRESET_RTL) sim/fakeram_256x128.sv sim/ICGx2_ASAP7_75t_R.sv,$(CHECKS_DIR)/xreset_rtl)

check-xreset-netlist: $(CHECK_CELLS)/models.f
	$(call xreset,$$(cat $(CHECK_CELLS)/models.f) sim/fakeram_256x128.sv $(CHECK_TOP_NET) $(CHECK_PORT_NET),$(CHECKS_DIR)/xreset_netlist,$(NETLIST_SIM_FLAGS))

XRESET_QUEUE := $(XRESET_SOURCE)/rif_outcome_queue.sv
XRESET_BAD   := $(CHECKS_DIR)/negative/xreset_source/rif_outcome_queue.sv

check-xreset-negative:
	tclsh tests/cases/xreset_unreset_valid.tcl $(XRESET_QUEUE) $(XRESET_BAD)
	! $(call xreset,$(filter-out $(XRESET_QUEUE),$(XRESET_RTL)) $(XRESET_BAD) sim/fakeram_256x128.sv sim/ICGx2_ASAP7_75t_R.sv,$(CHECKS_DIR)/negative/xreset_rtl)
	$(call expect_failure,$(CHECKS_DIR)/negative/xreset_rtl/sim.log,tests/cases/xreset_unreset_valid.expect)

# The top's netlist with the buffer of ring_out_valid fed an unknown
XRESET_NET_BAD := $(CHECKS_DIR)/negative/xreset_unknown_output.v

check-xreset-netlist-negative: $(CHECK_CELLS)/models.f
	@mkdir -p $(dir $(XRESET_NET_BAD))
	tclsh tests/cases/xreset_unknown_output.tcl $(CHECK_TOP_NET) $(XRESET_NET_BAD) ring_out_valid
	! $(call xreset,$$(cat $(CHECK_CELLS)/models.f) sim/fakeram_256x128.sv $(XRESET_NET_BAD) $(CHECK_PORT_NET),$(CHECKS_DIR)/negative/xreset_netlist,$(NETLIST_SIM_FLAGS))
	$(call expect_failure,$(CHECKS_DIR)/negative/xreset_netlist/sim.log,tests/cases/xreset_unknown_output.expect)
