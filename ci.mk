# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_DIR := $(BUILD)/ci

.PHONY: ci ci-steps ci-function ci-early ci-checks

# CI builds in a tree of its own, so that views written from the placed
# partition never replace the routed partition's views of a local build
ci:
	$(MAKE) BUILD=$(BUILD)/ci-tree ci-steps

ci-steps: ci-function ci-flow ci-early ci-checks

# ----------------------------------------------------------------------------
# Testbench, coverage, mutants and lock
# ----------------------------------------------------------------------------
# Coverage is checked on every landing since the RTL freeze at 8dbed5d.
ci-function:
	python3 designs/grade.py --check
	signoff run signoff/wagga_rif.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/wagga_rif
	signoff run signoff/rif_port.toml -D build=$(BUILD) --only lock,design,bench,coverage --out $(CI_DIR)/rif_port

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------
# CI places only the partition, at the build's grade (1.2 GHz), so the top
# is judged on its synthesized netlist, read against partition views written
# from the placed partition. Each configuration of both grades gets its
# early run.
ci-early: $(PORT_DIR)/3_place.odb
	signoff run signoff/rif_port.toml -D build=$(BUILD) --early $(PORT_DIR)/3_place.def --out $(CI_DIR)/rif_port.early
	signoff run signoff/rif_port_1200.toml -D build=$(BUILD) --early $(PORT_DIR)/3_place.def --out $(CI_DIR)/rif_port_1200.early
	$(MAKE) rif_port-views PORT_VIEW_SOURCE=$(or $(CI_VIEW_SOURCE),3_place)
	$(MAKE) wagga_rif-synth
	signoff run signoff/wagga_rif.toml -D build=$(BUILD) --early $(TOP_NETLIST) --out $(CI_DIR)/wagga_rif.early
	signoff run signoff/wagga_rif_1200.toml -D build=$(BUILD) --early $(TOP_NETLIST) --out $(CI_DIR)/wagga_rif_1200.early

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
ci-checks: $(PORT_DIR)/3_place.odb
	$(MAKE) check-floorplan-rif_port check-floorplan-negative
