# ============================================================================
# growth.mk : layout tool command of the growth sessions
# ============================================================================

GROWTH_EXE     ?= laypnr
GROWTH_THREADS ?= 4

# $(call growth_session,ENV,LOG), one session of the layout tool
define growth_session
$(1) $(GROWTH_EXE) -threads $(GROWTH_THREADS) -no_splash -exit checks/figures/growth.tcl > $(2) 2>&1 \
  || { grep -E '^(growth|Error)' $(2) || tail -20 $(2); exit 1; }
endef
