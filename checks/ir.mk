# ============================================================================
# ir.mk : static IR drop at 1.25 times load and in shift
# ============================================================================

BUILD       ?= build
IR_DIR      := $(BUILD)/checks/ir
IR_EXE      ?= openroad
IR_THREADS  ?= 2
IR_TIMEOUT  ?= 3600
IR_MAPS     ?= 1

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The newest layout of each level from placement on, which is the routed one
# once the flow is through. The partition abstract must be the one that the
# top was placed with. The shell lists the folders when the recipe runs,
# because make's own listing of a folder is taken once and misses layouts
# written after it.
ir_newest = $(or $(firstword $(shell ls -t $(BUILD)/$(1)/final/$(1).def \
              $(BUILD)/$(1)/[3-9]_*.def 2>/dev/null)),$(BUILD)/$(1)/3_place.def)
IR_PORT_DEF ?= $(call ir_newest,rif_port)
IR_TOP_DEF  ?= $(call ir_newest,wagga_rif)
IR_TOP_LEF  ?= $(PARTITION_LEF)
IR_TOP_LIB  ?= $(PARTITION_LIB)
IR_SOURCES  ?= $(BUILD)/wagga_rif/power_sources.toml
IR_INPUTS   := $(IR_DIR)/inputs

# Files of the checkout that a run reads besides its inputs
IR_READS    := checks/ir checks/ir.mk flow/lib/flow.tcl flow/rif_port/setup.tcl flow/wagga_rif/setup.tcl \
               constraints rtl sim tb design.json

# Both cases at both grades, each grade in a folder of its own. The grade
# sets the core period, and with it the workload's activity and the SRAMs'
# active power.
IR_GRADES   ?= $(GRADES)
IR_CASES    := func shift
IR_RUNS     := $(foreach grade,$(IR_GRADES),$(foreach level,rif_port wagga_rif,$(foreach case,$(IR_CASES),\
                 $(grade)/$(level)_$(case))))
IR_RESULTS  := $(foreach run,$(IR_RUNS),$(IR_DIR)/$(run)/result.txt)
IR_SCRIPTS  := checks/ir/ir.tcl checks/ir/settings.tcl checks/ir/activity.tcl checks/ir/picture.tcl \
               constraints/grade.tcl $(foreach grade,$(GRADES),constraints/grade_$(grade).tcl)

.PHONY: check-ir check-ir-negative

# Copies, so that a flow run that rewrites a layout cannot change it in the
# middle of the check. The manifest names the originals and their sums, and
# commit.txt the checkout's commit and its changed files.
$(IR_INPUTS)/manifest.txt: FORCE | kit
	@rm -rf $(IR_INPUTS) $(IR_DIR)/report.txt && mkdir -p $(IR_INPUTS)
	cp $(IR_PORT_DEF) $(IR_INPUTS)/rif_port.def
	cp $(IR_TOP_DEF) $(IR_INPUTS)/wagga_rif.def
	cp $(IR_TOP_LEF) $(IR_INPUTS)/rif_port.lef
	cp $(IR_TOP_LIB) $(IR_INPUTS)/rif_port.lib
	cp $(IR_SOURCES) $(IR_INPUTS)/power_sources.toml
	@{ for pair in rif_port.def:$(IR_PORT_DEF) wagga_rif.def:$(IR_TOP_DEF) rif_port.lef:$(IR_TOP_LEF) \
	    rif_port.lib:$(IR_TOP_LIB) power_sources.toml:$(IR_SOURCES); do \
	    copy=$${pair%%:*}; source=$${pair#*:}; \
	    printf '%-20s %s %s\n' $$copy $$(sha256sum $(IR_INPUTS)/$$copy | cut -c1-16) $$source; \
	  done; } > $@
	@{ git rev-parse --short HEAD; git status --porcelain -- $(IR_READS) | cut -c4-; } > $(IR_INPUTS)/commit.txt

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
# The testbench's workload run, built once with the RTL and run at each
# grade's core period, traced in the simulator up to each edge of its
# measured window. IR_ACTIVITY=stated takes the settings' toggle rates
# instead.
IR_ACTIVITY   ?= workload
IR_BUILD_JOBS ?= 4
IR_WORKLOAD   := $(IR_DIR)/workload
ir_window      = $(IR_WORKLOAD)/$(1)/window.txt
IR_WINDOWS    := $(foreach grade,$(IR_GRADES),$(call ir_window,$(grade)))
IR_RTL        ?= rtl
IR_DESIGN     ?= design.json
IR_BENCH      := $(shell python3 -c "import json; print(' '.join(json.load(open('$(IR_DESIGN)'))['bench']['files']))")
IR_SIM_FILES  := $(shell python3 flow/lib/rtl_files.py wagga_rif $(IR_RTL)) sim/fakeram_256x128.sv \
                 sim/ICGx2_ASAP7_75t_R.sv $(IR_BENCH) checks/ir/ir_workload.sv

# The build and the window runs hold a lock on the IR folder, so that a
# second make on the same build folder (a check started by hand during a
# run) waits instead of emptying the folder under a running build
IR_LOCK := $(IR_DIR)/workload.lock

define ir_lock
exec 9> $(IR_LOCK); flock -n 9 || { echo "ir: waiting for another make in $(IR_DIR)"; flock 9; }
endef

$(IR_WORKLOAD)/obj/ir_workload: $(IR_SIM_FILES) $(IR_DESIGN)
	@mkdir -p $(IR_DIR)
	$(ir_lock); rm -rf $(IR_WORKLOAD) && mkdir -p $(IR_WORKLOAD); \
	verilator --binary --timing --trace-saif -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module ir_workload -j $(IR_BUILD_JOBS) --Mdir $(IR_WORKLOAD)/obj -o ir_workload \
	  $(IR_SIM_FILES) > $(IR_WORKLOAD)/build.log 2>&1 || { if test -f $(IR_WORKLOAD)/build.log; \
	  then grep -A3 '%Error' $(IR_WORKLOAD)/build.log | head -20; else echo "ir: $(IR_WORKLOAD) was removed during the build"; fi; exit 1; }

# The period comes from the grade's own file, in ns for the testbench
ir_period_ns = echo 'source constraints/grade_$(1).tcl; puts [expr {$$::core_period / 1000.0}]' | tclsh

$(IR_WORKLOAD)/%/window.txt: $(IR_WORKLOAD)/obj/ir_workload checks/ir/window.tcl checks/ir/activity.tcl \
    checks/ir/settings.tcl constraints/grade_%.tcl
	$(ir_lock); \
	period=$$($(call ir_period_ns,$*)); \
	rm -rf $(@D) && mkdir -p $(@D); \
	for edge in start end; do \
	  timeout $(IR_TIMEOUT) $< +test=workload +period_ns=$$period +stop=$$edge +trace=$(@D)/$$edge.saif \
	    > $(@D)/$$edge.log 2>&1 || { tail -5 $(@D)/$$edge.log; exit 1; }; \
	  grep -q "^ir workload: stopped at the window $$edge" $(@D)/$$edge.log \
	    || { echo "ir: the workload at $$period ns never reached the window $$edge"; exit 1; }; \
	done; \
	echo "period_ns $$period" > $(@D)/period.txt; \
	tclsh checks/ir/window.tcl $(@D)/start.saif $(@D)/end.saif $@

# The inputs are copied first, so that a check without its layouts stops at
# the copy and never starts the build. The build and the windows then run
# alone, ahead of every session, to keep within the thread budget.
ifeq ($(IR_ACTIVITY),workload)
$(IR_WORKLOAD)/obj/ir_workload: | $(IR_INPUTS)/manifest.txt
$(foreach grade,$(IR_GRADES),$(IR_DIR)/$(grade)/rif_port_func/result.txt $(IR_DIR)/$(grade)/wagga_rif_func/result.txt): \
  $(IR_WINDOWS)
$(foreach grade,$(IR_GRADES),$(IR_DIR)/$(grade)/rif_port_shift/result.txt $(IR_DIR)/$(grade)/wagga_rif_shift/result.txt): \
  | $(IR_WINDOWS)
endif

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# $(call ir_session,GRADE,LEVEL,CASE,ENV), one level and case in a session
# of its own, since the power engine keeps activities between reports
define ir_session
	@rm -rf $(IR_DIR)/$(1)/$(2)_$(3) && mkdir -p $(IR_DIR)/$(1)/$(2)_$(3)
	IR_GRADE=$(1) IR_LEVEL=$(2) IR_CASE=$(3) IR_DEF=$(IR_INPUTS)/$(2).def IR_KIT=$(KIT) IR_OUT=$(IR_DIR)/$(1)/$(2)_$(3) \
	IR_THREADS=$(IR_THREADS) IR_ACTIVITY=$(IR_ACTIVITY) IR_WINDOW=$(call ir_window,$(1)) IR_MAPS=$(IR_MAPS) \
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-picture $(4) timeout $(IR_TIMEOUT) \
	  $(IR_EXE) -no_splash -threads $(IR_THREADS) -exit checks/ir/ir.tcl > $(IR_DIR)/$(1)/$(2)_$(3)/ir.log 2>&1 \
	  || { grep -E '^(ir:|Error)' $(IR_DIR)/$(1)/$(2)_$(3)/ir.log || tail -20 $(IR_DIR)/$(1)/$(2)_$(3)/ir.log; exit 1; }
	@grep -E '^ir:' $(IR_DIR)/$(1)/$(2)_$(3)/ir.log | sed 's|^ir:|ir: $(1)|'
	@grep -q '^ir: done' $(IR_DIR)/$(1)/$(2)_$(3)/ir.log && test -s $@
endef

IR_TOP_ENV = IR_SOURCES=$(IR_INPUTS)/power_sources.toml IR_PARTITION_LEF=$(IR_INPUTS)/rif_port.lef \
             IR_PARTITION_LIB=$(IR_INPUTS)/rif_port.lib

# $(call ir_rules,GRADE): the sessions of one grade, the top after the
# partition whose power it takes
define ir_rules
$(IR_DIR)/$(1)/rif_port_%/result.txt: $(IR_INPUTS)/manifest.txt $(IR_SCRIPTS)
	$$(call ir_session,$(1),rif_port,$$*,)

$(IR_DIR)/$(1)/wagga_rif_%/result.txt: $(IR_DIR)/$(1)/rif_port_%/result.txt $(IR_INPUTS)/manifest.txt $(IR_SCRIPTS)
	$$(call ir_session,$(1),wagga_rif,$$*,$(IR_TOP_ENV) IR_PARTITION_RESULT=$(IR_DIR)/$(1)/rif_port_$$*/result.txt)
endef
$(foreach grade,$(IR_GRADES),$(eval $(call ir_rules,$(grade))))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
check-ir: $(IR_RESULTS)
	tclsh checks/ir/report.tcl $(IR_DIR) $(IR_DIR)/report.txt $(IR_GRADES)

# ----------------------------------------------------------------------------
# Negative case
# ----------------------------------------------------------------------------
# A feed point file without VDD points must stop the top's session. It
# stops before the layout is read, so the layout is not copied.
IR_BAD := $(IR_DIR)/negative

check-ir-negative:
	@rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)
	! IR_GRADE=$(GRADE) IR_LEVEL=wagga_rif IR_CASE=func IR_DEF=$(IR_TOP_DEF) IR_KIT=$(KIT) IR_OUT=$(IR_BAD) \
	  IR_THREADS=1 IR_SOURCES=tests/cases/ir_no_sources.toml IR_PARTITION_RESULT=$(IR_BAD)/none.txt \
	  timeout $(IR_TIMEOUT) $(IR_EXE) -no_splash -threads 1 -exit checks/ir/ir.tcl > $(IR_BAD)/ir.log 2>&1
	$(call expect_failure,$(IR_BAD)/ir.log,tests/cases/ir_no_sources.expect)

# ----------------------------------------------------------------------------
# Hand-off document
# ----------------------------------------------------------------------------
# ir-report reads the results of check-ir and writes the document and the
# drop maps, also when a rail misses the limit, and then fails as the check
# does. ir-doc writes them without the verdict.
# The drop maps in the document are those of the 1.2 GHz grade, whose func
# case draws the most power
IR_DOC       ?= doc/ir_results.rst
IR_IMAGES    ?= doc/images
IR_PDN_LOG   ?= $(BUILD)/wagga_rif/2_pdn.log
IR_MAP_GRADE ?= 1200
IR_DOC_RUN    = python3 checks/ir/results.py --dir $(1) --build $(BUILD) --pdn-log $(IR_PDN_LOG) \
                $(foreach grade,$(IR_GRADES),--grade $(grade)) --map-grade $(IR_MAP_GRADE) --out $(2) --images $(3)

.PHONY: ir-report ir-doc ir-report-negative

ir-report:
	@for result in $(IR_RESULTS); do \
	  test -s $$result || { echo "ir: $$result is missing, run make check-ir first"; exit 1; }; \
	done
	tclsh checks/ir/report.tcl $(IR_DIR) $(IR_DIR)/report.txt $(IR_GRADES) > /dev/null || true
	$(call IR_DOC_RUN,$(IR_DIR),$(IR_DOC),$(IR_IMAGES))
	@tail -1 $(IR_DIR)/report.txt | grep -qx 'IR PASS' || { echo "ir: FAIL, see $(IR_DIR)/report.txt"; exit 1; }

ir-doc:
	$(call IR_DOC_RUN,$(IR_DIR),$(IR_DOC),$(IR_IMAGES))

# A result without one of its figures must stop the document
IR_DOC_BAD := $(IR_DIR)/doc_negative

ir-report-negative:
	@rm -rf $(IR_DOC_BAD) && mkdir -p $(IR_DOC_BAD)
	for run in $(IR_RUNS); do \
	  mkdir -p $(IR_DOC_BAD)/$$run && cp $(IR_DIR)/$$run/result.txt $(IR_DOC_BAD)/$$run/; \
	done
	sed -i '/^VSS_drop_pct/d' $(IR_DOC_BAD)/$(IR_MAP_GRADE)/wagga_rif_shift/result.txt
	! $(call IR_DOC_RUN,$(IR_DOC_BAD),$(IR_DOC_BAD)/ir_results.rst,$(IR_DOC_BAD)/images) > $(IR_DOC_BAD)/results.log 2>&1
	grep -qx 'ir report: FAIL $(IR_MAP_GRADE)/wagga_rif_shift has no figure VSS_drop_pct' $(IR_DOC_BAD)/results.log
	@echo "negative: $(IR_DOC_BAD)/results.log failed as expected"
