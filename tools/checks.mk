# ============================================================================
# checks.mk : simulator commands of the project's own checks
# ============================================================================

SIM_EXE      ?= poppy
SIM_THREADS  ?= 4

# Cell models carry timing checks that a zero-delay netlist run cannot meet
NETLIST_SIM_FLAGS := -nospecify

# $(call check_simulate,FILE_LIST,TOP,LOG,SEED,FLAGS)
# Runs in four states from an all-X start and exits 1 on $error.
define check_simulate
	$(SIM_EXE) sim -f $(1) --top $(2) --seed $(4) --threads $(SIM_THREADS) $(5) > $(3) 2>&1
endef
