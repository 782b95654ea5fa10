# ============================================================================
# flat.mk : layout tool command of the flat timing sessions
# ============================================================================

FLAT_EXE     ?= laypnr
FLAT_THREADS ?= 1

# $(call flat_timer,SCRIPT,LOG), one session of the layout tool
define flat_timer
$(FLAT_EXE) -threads $(FLAT_THREADS) -no_splash -exit $(1) > $(2) 2>&1
endef
