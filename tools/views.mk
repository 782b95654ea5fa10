# ============================================================================
# views.mk : layout tool command of the hand-off view checks
# ============================================================================

VIEWS_TIMER_EXE     ?= laypnr
VIEWS_TIMER_THREADS ?= 4

# $(call views_timer,SCRIPT,LOG), one timing session of the layout tool
define views_timer
$(VIEWS_TIMER_EXE) -threads $(VIEWS_TIMER_THREADS) -no_splash -exit $(1) > $(2) 2>&1
endef
