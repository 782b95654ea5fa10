# ============================================================================
# signoff.mk : both levels to GDS, the sign-off command and the own checks
# ============================================================================
# 'make signoff' rebuilds every level from the committed files as far as
# their content asks, runs the sign-off command on the partition and then on
# the top (which reads the partition's report), and then the project's own
# checks on the final layouts and netlists, each with its bad-input case.
# The sign-off command exits 0 on PASS and on OPEN, where every failure is
# in signoff/pending, and 1 on FAIL, which stops the target.

SIGNOFF_OUT := $(BUILD)/signoff

# A release run passes --release, which holds both levels to the release
# bars, where nothing may stand open
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-rif_port signoff-rif_port_1200 signoff-wagga_rif signoff-wagga_rif_1200 own-checks own-checks-negative own-checks-all views

signoff: signoff-wagga_rif signoff-wagga_rif_1200 own-checks-all views views-check views-check-negative

# The view checks read the views and never build them
views-check: views
views-check-negative: views-check

# Hand-off views of both levels: GDS, abstract, Liberty of every mode at SS,
# TT and FF, netlist with its chain order, SPEF, SDC of each mode and the
# top's capture mask
views: rif_port-final rif_port-views wagga_rif-final wagga_rif-views

# One layout of each level, built at 1.2 GHz, is signed off at both grades.
# Each top configuration reads the partition's report of its own grade.
SIGNOFF_PORTS := rif_port rif_port_1200
SIGNOFF_TOPS  := wagga_rif wagga_rif_1200

$(addprefix signoff-,$(SIGNOFF_PORTS)): signoff-%: rif_port-final rif_port-views
	signoff run signoff/$*.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/$* $(SIGNOFF_FLAGS)

# The two tops' runs take turns, since together they outgrew the machine's
# 47 GB in release run r11
signoff-wagga_rif: signoff-rif_port wagga_rif-final
signoff-wagga_rif_1200: signoff-rif_port_1200 wagga_rif-final
$(addprefix signoff-,$(SIGNOFF_TOPS)): signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	flock $(SIGNOFF_OUT)/.tops.lock signoff run signoff/$*.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/$* $(SIGNOFF_FLAGS)

# The final netlists with their chain orders: the partition's as its views
# hold it, the top's as its final stage wrote it
FINAL_CHECK_ENV := CHECK_PORT_NET=$(PORT_VIEWS)/rif_port.v \
                   CHECK_PORT_CHAINS=$(PORT_VIEWS)/rif_port.scan_chains \
                   CHECK_PORT_DEF=$(PORT_FINAL)/rif_port.def \
                   CHECK_TOP_DEF=$(TOP_FINAL)/wagga_rif.def \
                   CHECK_TOP_PLACED=$(TOP_FINAL)/wagga_rif.v \
                   CHECK_TOP_NET=$(TOP_FINAL)/wagga_rif.v \
                   CHECK_TOP_CHAINS=$(TOP_FINAL)/wagga_rif.scan_chains

# One after another, since each check sizes its own threads. Every check
# runs, and the target fails if any of them failed.
OWN_CHECKS          := check-floorplan-rif_port check-floorplan-wagga_rif check-scan-rif_port \
                       check-scan-wagga_rif check-xreset check-xreset-netlist check-flat \
                       check-flat-setup-goal check-figures check-ir check-equiv-capture
OWN_CHECKS_NEGATIVE := check-floorplan-negative check-scan-negative check-xreset-negative \
                       check-xreset-netlist-negative check-flat-negative check-flat-setup-goal-negative \
                       check-figures-negative check-ir-negative check-equiv-capture-negative

# $(call run_checks,CHECKS[,ENV,NAME]): ENV and NAME default to the base's
define run_checks
	@failed=""; \
	for check in $(1); do \
	  $(MAKE) --no-print-directory $(or $(2),$(FINAL_CHECK_ENV)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(or $(3),own checks) failed:$$failed"; exit 1; fi; \
	echo "$(or $(3),own checks) passed: $(strip $(1))"
endef

own-checks: rif_port-final rif_port-views wagga_rif-final
	$(call run_checks,$(OWN_CHECKS))

own-checks-negative: own-checks
	$(call run_checks,$(OWN_CHECKS_NEGATIVE))

# make signoff runs the checks, the IR document from the IR check's results
# and the bad-input cases in one pass, so that a check under an open item
# does not keep the rest from running
own-checks-all: rif_port-final rif_port-views wagga_rif-final
	$(call run_checks,$(OWN_CHECKS) ir-report $(OWN_CHECKS_NEGATIVE) ir-report-negative)
