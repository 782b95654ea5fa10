# ============================================================================
# reference.mk : the flow's port-path hold set beside sign-off's
# ============================================================================

BUILD          ?= build
REFERENCE_DIR  := $(BUILD)/checks/reference
REFERENCE_MODES := func shift capture

# $(call reference_level,LEVEL), one shell command: the level's final
# reports against the timing tables of its last sign-off run
reference_level = python3 checks/reference/compare.py --level $(1) $(foreach mode,$(REFERENCE_MODES),--mode $(mode)) \
  --flow $(BUILD)/$(1)/final --signoff $(BUILD)/signoff/$(1)/timing

.PHONY: report-reference report-reference-negative
report-reference:
	@mkdir -p $(REFERENCE_DIR)
	{ $(call reference_level,rif_port) && $(call reference_level,wagga_rif); } > $(REFERENCE_DIR)/report.txt
	@cat $(REFERENCE_DIR)/report.txt

# A flow report cut in the middle of a line must stop the comparison
report-reference-negative:
	@rm -rf $(REFERENCE_DIR)/negative && mkdir -p $(REFERENCE_DIR)/negative/final
	for mode in $(REFERENCE_MODES); do \
	  head -c 2000 $(BUILD)/rif_port/final/rif_port.$${mode}_FF.port_hold.rpt > $(REFERENCE_DIR)/negative/final/rif_port.$${mode}_FF.port_hold.rpt; \
	done
	! python3 checks/reference/compare.py --level rif_port --mode func --flow $(REFERENCE_DIR)/negative/final \
	  --signoff $(BUILD)/signoff/rif_port/timing > $(REFERENCE_DIR)/negative/report.log 2>&1
	$(call expect_failure,$(REFERENCE_DIR)/negative/report.log,tests/cases/reference_cut_report.expect)
