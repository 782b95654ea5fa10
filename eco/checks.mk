# ============================================================================
# checks.mk : the top's own checks on the ECO's layout
# ============================================================================

ECO_CHECKS := $(ECO_DIR)/checks

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The partition is the base's own, from its final layout and views. The
# top is the ECO's final layout with its netlist, chains and SPEF, and the
# RTL and testbench are the patched copies.
ECO_CHECK_RTL = $(shell python3 flow/lib/rtl_files.py wagga_rif $(ECO_RTL))

# The checks build no stage themselves, so a run on layouts that are
# already built may empty this list
ECO_CHECK_INPUTS ?= rif_port-final rif_port-views eco-sources eco-synth eco-final

# Each check runs in a make of its own with these settings, which move
# every result below $(ECO_CHECKS) and read the ECO's files in place of the
# base top's. The feed points and partition views stay the base's, since
# the ECO keeps the grid and the partition.
ECO_CHECK_ENV = CHECKS_DIR=$(ECO_CHECKS) CHECK_CELLS=$(ECO_CHECKS)/cells \
  CHECK_PORT_NET=$(PORT_VIEWS)/rif_port.v CHECK_PORT_CHAINS=$(PORT_VIEWS)/rif_port.scan_chains \
  CHECK_PORT_DEF=$(PORT_FINAL)/rif_port.def \
  CHECK_TOP_DEF=$(ECO_FINAL)/wagga_rif.def CHECK_TOP_PLACED=$(ECO_FINAL)/wagga_rif.v \
  CHECK_TOP_NET=$(ECO_FINAL)/wagga_rif.v CHECK_TOP_CHAINS=$(ECO_FINAL)/wagga_rif.scan_chains \
  XRESET_SOURCE=$(ECO_RTL) \
  FLAT_DIR=$(ECO_CHECKS)/flat FIGURES_DIR=$(ECO_CHECKS)/figures \
  FLAT_TOP_DEF=$(ECO_FINAL)/wagga_rif.def FLAT_TOP_FINAL=$(ECO_FINAL) \
  IR_DIR=$(ECO_CHECKS)/ir IR_TOP_DEF=$(ECO_FINAL)/wagga_rif.def IR_RTL=$(ECO_RTL) IR_DESIGN=$(ECO_DIR)/design.json \
  EQUIV_DIR=$(ECO_CHECKS)/equiv_capture EQUIV_TOP_NETLIST=$(ECO_FINAL)/wagga_rif.v \
  EQUIV_TOP_RTL='$(ECO_CHECK_RTL)' EQUIV_TOP_STAGES=$(ECO_DIR)/synth/stages

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The partition's own floorplan and scan checks are the base's. Its
# bad-input cases are replaced by cases on the ECO's top, and flat timing
# adds the setup goal that the ECO must keep.
ECO_OWN_CHECKS          := check-floorplan-wagga_rif check-scan-wagga_rif check-xreset check-xreset-netlist \
                           check-flat check-flat-setup-goal check-figures check-ir check-equiv-capture
ECO_OWN_CHECKS_NEGATIVE := check-floorplan-top-negative check-scan-top-negative check-xreset-negative \
                           check-xreset-netlist-negative check-flat-negative check-flat-setup-goal-negative \
                           check-figures-negative check-ir-negative check-equiv-capture-top-negative

.PHONY: own-checks-eco own-checks-eco-negative own-checks-eco-all

own-checks-eco: $(ECO_CHECK_INPUTS)
	$(call run_checks,$(ECO_OWN_CHECKS),$(ECO_CHECK_ENV),ECO own checks)

own-checks-eco-negative: own-checks-eco
	$(call run_checks,$(ECO_OWN_CHECKS_NEGATIVE),$(ECO_CHECK_ENV),ECO own checks)

# The IR document holds one top, so the ECO's IR results and drop maps
# stay in $(ECO_CHECKS)/ir and no document is written from them
own-checks-eco-all: $(ECO_CHECK_INPUTS)
	$(call run_checks,$(ECO_OWN_CHECKS) $(ECO_OWN_CHECKS_NEGATIVE),$(ECO_CHECK_ENV),ECO own checks)

# ----------------------------------------------------------------------------
# Setup goal in flat timing
# ----------------------------------------------------------------------------
# The top keeps release 1.2's setup margin at SS in func, 5% of the period
FLAT_SETUP_GOAL_PS := 50

# $(call flat_setup_goal,SESSION_DIR), one shell command
define flat_setup_goal
( session=$(1); \
  grep -qx done $$session/summary.txt 2>/dev/null && test "$$(cat $$session/status)" = 0 \
    || { echo "FAIL setup goal func SS  no finished session in $$session"; exit 1; }; \
  awk -F'\t' -v goal=$(FLAT_SETUP_GOAL_PS) -v session=$$session ' \
    $$1 == "setup" { slack = $$2 } \
    END { \
      if (slack == "") { print "FAIL setup goal func SS  no setup WNS in " session; exit 1 } \
      verdict = (slack + 0 >= goal) ? "PASS" : "FAIL"; \
      printf "%s setup goal func SS  %+.2f ps, +%d ps at least  %s\n", verdict, slack, goal, session; \
      exit (verdict == "FAIL") \
    }' $$session/summary.txt )
endef

.PHONY: check-flat-setup-goal check-flat-setup-goal-negative

check-flat-setup-goal: $(FLAT_DIR)/func_SS/summary.txt
	@$(call flat_setup_goal,$(FLAT_DIR)/func_SS) | tee $(FLAT_DIR)/setup_goal.txt

# A func SS session whose worst setup lies 0.01 ps short of the goal
check-flat-setup-goal-negative: $(FLAT_DIR)/func_SS/summary.txt
	@rm -rf $(FLAT_BAD)/setup_goal && mkdir -p $(FLAT_BAD)/setup_goal
	cp $(FLAT_DIR)/func_SS/status $(FLAT_BAD)/setup_goal/status
	awk -F'\t' -v OFS='\t' '$$1 == "setup" { $$2 = sprintf("%.2f", $(FLAT_SETUP_GOAL_PS) - 0.01) } 1' \
	  $< > $(FLAT_BAD)/setup_goal/summary.txt
	! $(call flat_setup_goal,$(FLAT_BAD)/setup_goal) > $(FLAT_BAD)/setup_goal/report.txt
	$(call expect_failure,$(FLAT_BAD)/setup_goal/report.txt,tests/cases/flat_setup_goal.expect)

# ----------------------------------------------------------------------------
# Bad-input cases on the top
# ----------------------------------------------------------------------------
.PHONY: check-floorplan-top-negative check-scan-top-negative check-xreset-netlist-negative \
        check-equiv-capture-top-negative

# The top's layout with the eastern half of the partition row moved until
# the middle channel is 14 um wide
check-floorplan-top-negative: | kit
	@mkdir -p $(CHECKS_DIR)/negative
	tclsh tests/cases/figures_wide_channel.tcl $(CHECK_TOP_DEF) $(CHECK_TOP_LEF) $(CHECKS_DIR)/negative/floorplan_wagga_rif.def 14
	! $(call floorplan_check,wagga_rif,$(CHECKS_DIR)/negative/floorplan_wagga_rif.def,$(CHECKS_DIR)/negative/floorplan_wagga_rif.log,PARTITION_LEF=$(CHECK_TOP_LEF))
	$(call expect_failure,$(CHECKS_DIR)/negative/floorplan_wagga_rif.log,tests/cases/floorplan_wide_channel.expect)

# The top's netlist with flop 500 of chain 17 shifting beside flop 499. The
# copy tool walks chain 1, so chain 17 is handed to it under that number,
# and the messages that it writes for chain 1 are replaced.
SCAN_TOP_BAD := $(CHECKS_DIR)/negative/scan_skip_top_flop

check-scan-top-negative: $(CHECK_CELLS)/models.f
	@mkdir -p $(CHECKS_DIR)/negative
	sed 's/^chain 17 /chain 1 /' $(CHECK_TOP_CHAINS) > $(SCAN_TOP_BAD).chains
	tclsh tests/cases/scan_skip_flop.tcl $(CHECK_TOP_PLACED) $(SCAN_TOP_BAD).chains $(SCAN_TOP_BAD).v
	length=$$(awk '$$1 == "chain" && $$2 == 17 { print $$5 }' $(CHECK_TOP_CHAINS)); \
	  shorter=$$((length - 1)); polarity=$$( ((shorter % 2)) && echo inverting || echo "not inverting"); \
	  printf '%s\n' '^PASS chain 16 ' "^FAIL chain 17 +length $$length, .*fits a chain of $$shorter, $$polarity\$$" \
	    '^PASS chain 18 ' '^scan shift: 20 chains, 1 failed' > $(SCAN_TOP_BAD).v.expect
	! $(call scan_shift,wagga_rif,$(SCAN_TOP_BAD).v $(CHECK_PORT_NET),$(CHECK_PORT_CHAINS) $(CHECK_TOP_CHAINS),$(CHECKS_DIR)/negative/scan_wagga_rif,+define+SCAN_TOP)
	$(call expect_failure,$(CHECKS_DIR)/negative/scan_wagga_rif/sim.log,$(SCAN_TOP_BAD).v.expect)

# The top's netlist with the buffer of ring_out_valid fed an unknown
XRESET_NET_BAD := $(CHECKS_DIR)/negative/xreset_unknown_output.v

check-xreset-netlist-negative: $(CHECK_CELLS)/models.f
	tclsh tests/cases/xreset_unknown_output.tcl $(CHECK_TOP_NET) $(XRESET_NET_BAD) ring_out_valid
	! $(call xreset,$$(cat $(CHECK_CELLS)/models.f) sim/fakeram_256x128.sv $(XRESET_NET_BAD) $(CHECK_PORT_NET),$(CHECKS_DIR)/negative/xreset_netlist,$(NETLIST_SIM_FLAGS))
	$(call expect_failure,$(CHECKS_DIR)/negative/xreset_netlist/sim.log,tests/cases/xreset_unknown_output.expect)

# One flop of the top enabled by test_mode takes its scan input in capture.
# The ECO extends the D cone of this start cell by one term.
EQUIV_TOP_MUTANT := u_slice3.return_out_data[4]$$_DFF_P_

check-equiv-capture-top-negative: THREADS = $(EQUIV_THREADS)
check-equiv-capture-top-negative: EQUIV_WALL_S = $(EQUIV_CAPTURE_WALL)

check-equiv-capture-top-negative: | kit
	@mkdir -p $(EQUIV_BAD)
	tclsh tests/cases/equiv_capture_scan_enable.tcl $(EQUIV_TOP_NETLIST) $(EQUIV_BAD)/wagga_rif.v '$(EQUIV_TOP_MUTANT)'
	$(call equivalence_job,wagga_rif,$(EQUIV_TOP_RTL),$(EQUIV_BAD)/wagga_rif.v,$(EQUIV_TOP_STAGES),$(EQUIV_BAD)/wagga_rif,$(EQUIV_TOP_CLOCKS),$(EQUIV_TOP_HELD),scan_out,rif_port)
	! $(call equivalence_proof,$(EQUIV_BAD)/wagga_rif)
	$(call expect_failure,$(EQUIV_BAD)/wagga_rif/outcome.txt,tests/cases/equiv_capture_scan_enable.expect)
