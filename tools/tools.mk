# ============================================================================
# tools.mk : commands of synthesis, layout, simulation and equivalence
# ============================================================================

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

TOOLS_FILES := tools/tools.mk tools/synth.tcl $(wildcard tools/hooks/*.tcl) $(wildcard tools/*.py)

# Every command above must be on PATH; CI calls this before its steps
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,OUT_DIR,RTL,SDC,LIBS,DONT_USE)
SYNTH_EFFORT ?= medium

define synthesize
	@mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_LIBS='$(5)' SYNTH_DONT_USE='$(6)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_EXE) --run-record $(2)/synth.record.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(2)/synth.log || true
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG,ENV): one stage script in a session of its own.
# Tool hooks for the layout scripts lie in tools/hooks and are found by name.
define layout
	@mkdir -p $(dir $(2))
	$(3) FLOW_HOOKS=tools/hooks $(PNR_EXE) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	  || { tail -40 $(2); exit 1; }
	@grep -E '^(figure|flow|scan|check):' $(2) || true
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence_job,TOP,RTL,NETLIST,STAGES,WORK_DIR,CLOCKS,CONSTANTS,REMOVED_PORTS[,BOXES])
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one folder below. Modules
# in BOXES stay black boxes on both sides and are compared at their pins.
EQUIV_WALL_S ?= 1800

define equivalence_job
	@rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(KIT_LIBS_SS) $(KIT_SRAM_LIB),--lib $(lib)) \
	  $(foreach box,$(9),--blackbox $(box)) \
	  $(foreach port,$(8),--remove-port $(port)) --findings $(5)/in/ref.findings \
	  -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	python3 tools/equiv_job.py --top $(1) --netlist $(3) --out $(5) \
	  --libs '$(KIT_LIBS_SS) $(KIT_SRAM_LIB)' --stages $(4) --clocks '$(6)' \
	  --constants '$(7)' --remove-ports '$(8)' --wall $(EQUIV_WALL_S) --threads $(THREADS) --boxes '$(9)'
endef

# $(call equivalence,TOP,RTL,NETLIST,STAGES,WORK_DIR,CLOCKS,CONSTANTS,REMOVED_PORTS)
define equivalence
	$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8))
	cd $$(realpath $(5)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -15 equiv.log; test $$status -eq 0
endef

# $(call equivalence_proof,WORK_DIR), one shell command: runs the job that
# equivalence_job wrote and states the outcome in WORK_DIR/outcome.txt.
# Only a complete proof passes. A difference, an undecided or timed-out
# search and a refused input all fail.
define equivalence_proof
( status=0; ( cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1 ) || status=$$?; \
  echo $$status > $(1)/status; \
  python3 tools/equiv_result.py $(1) > $(1)/outcome.txt || status=1; \
  cat $(1)/outcome.txt; exit $$status )
endef

# The proof of each block also answers to the checker's name
eqcheck-%: %-equiv ;
