# ============================================================================
# flat.mk : flat timing across the hierarchy and level figures
# ============================================================================

include tools/flat.mk

BUILD           ?= build
FLAT_DIR        := $(BUILD)/checks/flat
FLAT_INPUTS     := $(FLAT_DIR)/inputs
FIGURES_DIR     := $(BUILD)/checks/figures
FLAT_LAYOUT_EXE ?= openroad
FLAT_JOBS       ?= 4
FLAT_TIMEOUT    ?= 3600

# Every session runs at both grades, in a folder named for its grade. Only
# the functional constraints depend on the grade, and the test modes are
# timed again at each so that every grade has a full set.
FLAT_GRADES     ?= $(GRADES)
FLAT_MODES      := func shift capture
FLAT_CORNERS    := SS FF
FLAT_SESSIONS   := $(foreach grade,$(FLAT_GRADES),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
                     $(grade)/$(mode)_$(corner))))
FLAT_SCRIPTS    := checks/flat/flat.tcl checks/flat/parasitics.tcl checks/flat/report.tcl \
                   constraints/wagga_rif_func.sdc constraints/wagga_rif_shift.sdc \
                   constraints/wagga_rif_capture.sdc constraints/wagga_rif_common.sdc \
                   constraints/grade.tcl $(foreach grade,$(GRADES),constraints/grade_$(grade).tcl)

# $(call flat_grade,SESSION), $(call flat_mode,SESSION), $(call flat_corner,SESSION)
flat_grade  = $(firstword $(subst /, ,$(1)))
flat_mode   = $(firstword $(subst _, ,$(lastword $(subst /, ,$(1)))))
flat_corner = $(lastword $(subst _, ,$(1)))

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The latest layout of each level. Where the flow has written a level's
# final netlist and one SPEF for each corner, those are timed as they are.
# Otherwise the netlist is written from the layout, and its parasitics are
# extracted from a routed layout or estimated from a placed one.
FLAT_PORT_DEF  ?= $(firstword $(wildcard $(BUILD)/rif_port/final/rif_port.def $(BUILD)/rif_port/5_route.def \
                    $(BUILD)/rif_port/4_cts.def) $(BUILD)/rif_port/3_place.def)
FLAT_TOP_DEF   ?= $(firstword $(wildcard $(BUILD)/wagga_rif/final/wagga_rif.def $(BUILD)/wagga_rif/5_route.def \
                    $(BUILD)/wagga_rif/4_cts.def) $(BUILD)/wagga_rif/3_place.def)
FLAT_PARTITION_LEF ?= $(PARTITION_LEF)
FLAT_PARTITION_LIB ?= $(PARTITION_LIB)
FLAT_PORT_FINAL    ?= $(BUILD)/rif_port/final
FLAT_TOP_FINAL     ?= $(BUILD)/wagga_rif/final

# $(call flat_final,LEVEL): the final netlist and each corner's SPEF, or
# nothing unless all of them exist. One SPEF may serve both corners, since
# the kit has one set of extraction rules.
flat_final_dir  = $(if $(filter rif_port,$(1)),$(FLAT_PORT_FINAL),$(FLAT_TOP_FINAL))
flat_final_spef = $(firstword $(wildcard $(call flat_final_dir,$(1))/$(1)_$(2).spef $(call flat_final_dir,$(1))/$(1).$(2).spef \
                    $(call flat_final_dir,$(1))/$(1).spef))
flat_final = $(if $(and $(wildcard $(call flat_final_dir,$(1))/$(1).v),$(call flat_final_spef,$(1),SS),$(call flat_final_spef,$(1),FF)),\
  $(call flat_final_dir,$(1))/$(1).v $(call flat_final_spef,$(1),SS) $(call flat_final_spef,$(1),FF))

# $(call flat_level,LEVEL,DEF,ENV), one shell command: a copy of the
# level's layout, its netlist and a SPEF for each corner, and its line of
# the manifest
define flat_level
( set -e; mkdir -p $(FLAT_INPUTS)/$(1); \
  cp $(2) $(FLAT_INPUTS)/$(1)/layout.def; \
  echo $(2) > $(FLAT_INPUTS)/$(1)/layout.txt; \
  final='$(call flat_final,$(1))'; \
  if [ -n "$$final" ]; then \
    set -- $$final; \
    cp $$1 $(FLAT_INPUTS)/$(1)/$(1).v; cp $$2 $(FLAT_INPUTS)/$(1)/$(1)_SS.spef; cp $$3 $(FLAT_INPUTS)/$(1)/$(1)_FF.spef; \
    echo "$(1): final netlist and SPEF $$*" > $(FLAT_INPUTS)/$(1)/source.txt; \
  else \
    FLAT_LEVEL=$(1) FLAT_DEF=$(FLAT_INPUTS)/$(1)/layout.def FLAT_KIT=$(KIT) FLAT_OUT=$(FLAT_INPUTS)/$(1) $(3) \
      timeout $(FLAT_TIMEOUT) $(FLAT_LAYOUT_EXE) -no_splash -threads $(FLAT_JOBS) -exit checks/flat/parasitics.tcl \
      > $(FLAT_INPUTS)/$(1)/parasitics.log 2>&1 || { tail -20 $(FLAT_INPUTS)/$(1)/parasitics.log; exit 1; }; \
    for corner in SS FF; do cp $(FLAT_INPUTS)/$(1)/$(1).spef $(FLAT_INPUTS)/$(1)/$(1)_$$corner.spef; done; \
    rm $(FLAT_INPUTS)/$(1)/$(1).spef; \
    line=$$(grep '^flat: ' $(FLAT_INPUTS)/$(1)/parasitics.log | tail -1); \
    echo "$(1): netlist written and $${line#flat: $(1) parasitics }" > $(FLAT_INPUTS)/$(1)/source.txt; \
  fi; \
  echo "$(1): layout $(2), sha256 $$(sha256sum $(2) | cut -c1-16)" >> $(FLAT_INPUTS)/$(1)/source.txt )
endef

# The inputs are copied and prepared again only when a source changes, so
# that a flow run that rewrites a layout cannot change it under a session
FLAT_SOURCES = $(FLAT_PORT_DEF) $(FLAT_TOP_DEF) $(FLAT_PARTITION_LEF) $(FLAT_PARTITION_LIB) \
               $(call flat_final,rif_port) $(call flat_final,wagga_rif)

$(FLAT_DIR)/sources.sum: FORCE
	$(call content_stamp,$(FLAT_SOURCES) checks/flat/parasitics.tcl,$(FLAT_SOURCES))

$(FLAT_INPUTS)/manifest.txt: $(FLAT_DIR)/sources.sum | kit
	@rm -rf $(FLAT_INPUTS) && mkdir -p $(FLAT_INPUTS)
	cp $(FLAT_PARTITION_LEF) $(FLAT_INPUTS)/rif_port.lef
	cp $(FLAT_PARTITION_LIB) $(FLAT_INPUTS)/rif_port.lib
	$(call flat_level,rif_port,$(FLAT_PORT_DEF),)
	$(call flat_level,wagga_rif,$(FLAT_TOP_DEF),FLAT_PARTITION_LEF=$(FLAT_INPUTS)/rif_port.lef FLAT_PARTITION_LIB=$(FLAT_INPUTS)/rif_port.lib)
	@{ cat $(FLAT_INPUTS)/*/source.txt; echo "partition views: $(FLAT_PARTITION_LEF) $(FLAT_PARTITION_LIB)"; } > $@.new
	@mv $@.new $@
	@cat $@

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One mode and corner a session. A session that stops leaves its status and
# log for the report, which fails it.
FLAT_ENV = FLAT_KIT=$(KIT) FLAT_TOP=wagga_rif FLAT_PARTITION_CELL=rif_port FLAT_PARTITION_COUNT=8 \
  FLAT_UNANNOTATED_LIMIT=0 \
  FLAT_TOP_NETLIST=$(FLAT_INPUTS)/wagga_rif/wagga_rif.v FLAT_PARTITION_NETLIST=$(FLAT_INPUTS)/rif_port/rif_port.v

# $(call flat_session,GRADE,MODE,CORNER,OUT,ENV), one shell command. The
# grade in the session's environment overrides the build's.
define flat_session
( rm -rf $(4) && mkdir -p $(4); status=0; cp $(FLAT_INPUTS)/manifest.txt $(4)/manifest.txt; \
  RIF_GRADE=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) $(FLAT_ENV) \
  FLAT_TOP_SPEF=$(FLAT_INPUTS)/wagga_rif/wagga_rif_$(3).spef FLAT_PARTITION_SPEF=$(FLAT_INPUTS)/rif_port/rif_port_$(3).spef \
  $(5) timeout $(FLAT_TIMEOUT) $(call flat_timer,checks/flat/flat.tcl,$(4)/flat.log) || status=$$?; \
  echo $$status > $(4)/status; \
  grep -E '^(Error|flat: .*(done|SPEF|cannot|copies|drivers))' $(4)/flat.log | sed 's|^|$(1) |' || true )
endef

# Capture is timed from a copy of its constraints whose sourced files are
# named from the source's folder, since the copy stands in the build tree
FLAT_CAPTURE_SDC := $(FLAT_DIR)/capture.sdc

$(FLAT_CAPTURE_SDC): constraints/wagga_rif_capture.sdc checks/flat/capture_sdc.tcl
	@mkdir -p $(@D)
	tclsh checks/flat/capture_sdc.tcl $< $@

flat_sdc = $(if $(filter capture,$(1)),FLAT_SDC=$(FLAT_CAPTURE_SDC))

$(FLAT_DIR)/%/summary.txt: $(FLAT_INPUTS)/manifest.txt $(FLAT_SCRIPTS) $(FLAT_CAPTURE_SDC)
	@$(call flat_session,$(call flat_grade,$*),$(call flat_mode,$*),$(call flat_corner,$*),$(FLAT_DIR)/$*,\
	  $(call flat_sdc,$(call flat_mode,$*)))

.PHONY: check-flat check-flat-negative flat-sessions
flat-sessions: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt)

check-flat: $(FLAT_INPUTS)/manifest.txt
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) flat-sessions
	tclsh checks/flat/report.tcl $(FLAT_DIR) $(FLAT_DIR)/report.txt $(FLAT_SESSIONS)

# ----------------------------------------------------------------------------
# Negative cases
# ----------------------------------------------------------------------------
# A SPEF path that names no copy of the partition must stop the session.
# Capture constraints that time pair 0's masked outputs must fail setup
# there, and a masked output list that names no port must fail the session.
# A functional session that read the other grade's constraints must fail.
# The capture constraints have no grade, so their cases run at the build's.
FLAT_BAD := $(FLAT_DIR)/negative

# $(call flat_capture_fault,FAULT): a capture session at SS on a faulty copy
# of the capture constraints, judged by the report as the check judges it
define flat_capture_fault
	@rm -rf $(FLAT_BAD)/$(1) && mkdir -p $(FLAT_BAD)/$(1)/inputs
	cp $(FLAT_INPUTS)/manifest.txt $(FLAT_BAD)/$(1)/inputs/manifest.txt
	tclsh tests/cases/flat_capture_sdc.tcl $(FLAT_CAPTURE_SDC) $(FLAT_BAD)/$(1)/capture.sdc $(1)
	@$(call flat_session,$(GRADE),capture,SS,$(FLAT_BAD)/$(1)/$(GRADE)/capture_SS,FLAT_SDC=$(FLAT_BAD)/$(1)/capture.sdc)
	! tclsh checks/flat/report.tcl $(FLAT_BAD)/$(1) $(FLAT_BAD)/$(1)/report.txt $(GRADE)/capture_SS > $(FLAT_BAD)/$(1)/report.log
	$(call expect_failure,$(FLAT_BAD)/$(1)/report.txt,tests/cases/flat_capture_$(1).expect)
endef

# The other grade's functional summary under this grade's name
FLAT_OTHER_GRADE = $(firstword $(filter-out $(GRADE),$(FLAT_GRADES)))

check-flat-negative: $(FLAT_INPUTS)/manifest.txt $(FLAT_CAPTURE_SDC) $(FLAT_DIR)/$(FLAT_OTHER_GRADE)/func_SS/summary.txt
	@$(call flat_session,$(GRADE),func,SS,$(FLAT_BAD)/spef_path,FLAT_SPEF_PATHS="$$(cat tests/cases/flat_spef_path.txt)")
	test "$$(cat $(FLAT_BAD)/spef_path/status)" != 0
	$(call expect_failure,$(FLAT_BAD)/spef_path/flat.log,tests/cases/flat_spef_path.expect)
	$(call flat_capture_fault,unmasked)
	$(call flat_capture_fault,misnamed)
	@rm -rf $(FLAT_BAD)/grade && mkdir -p $(FLAT_BAD)/grade/inputs $(FLAT_BAD)/grade/$(GRADE)
	cp $(FLAT_INPUTS)/manifest.txt $(FLAT_BAD)/grade/inputs/manifest.txt
	cp -r $(FLAT_DIR)/$(FLAT_OTHER_GRADE)/func_SS $(FLAT_BAD)/grade/$(GRADE)/func_SS
	! tclsh checks/flat/report.tcl $(FLAT_BAD)/grade $(FLAT_BAD)/grade/report.txt $(GRADE)/func_SS > $(FLAT_BAD)/grade/report.log
	$(call expect_failure,$(FLAT_BAD)/grade/report.txt,tests/cases/flat_wrong_grade.expect)

# ----------------------------------------------------------------------------
# Setup goal
# ----------------------------------------------------------------------------
# The top keeps 5% of the period as setup margin at SS in func, on its own
# paths and on every path through a partition pin, at each grade
FLAT_SETUP_GOAL_1000 := 50
FLAT_SETUP_GOAL_1200 := 42

FLAT_SETUP_GOALS = $(foreach grade,$(FLAT_GRADES),$(grade):$(FLAT_SETUP_GOAL_$(grade)))
FLAT_GOAL_SUMMARIES = $(foreach grade,$(FLAT_GRADES),$(FLAT_DIR)/$(grade)/func_SS/summary.txt)

.PHONY: check-flat-setup-goal check-flat-setup-goal-negative

check-flat-setup-goal: $(FLAT_GOAL_SUMMARIES)
	@rm -f $(FLAT_DIR)/setup_goal.txt; status=0; \
	for pair in $(FLAT_SETUP_GOALS); do \
	  grade=$${pair%%:*}; \
	  tclsh checks/flat/setup_goal.tcl $$grade "$${pair#*:}" $(FLAT_DIR)/$$grade/func_SS >> $(FLAT_DIR)/setup_goal.txt || status=1; \
	done; \
	cat $(FLAT_DIR)/setup_goal.txt; exit $$status

# Each grade's func SS summary with its goal paths 0.01 ps short of the goal
check-flat-setup-goal-negative: $(FLAT_GOAL_SUMMARIES)
	@rm -rf $(FLAT_BAD)/setup_goal && mkdir -p $(FLAT_BAD)/setup_goal
	@for pair in $(FLAT_SETUP_GOALS); do \
	  grade=$${pair%%:*}; goal=$${pair#*:}; bad=$(FLAT_BAD)/setup_goal/$$grade; \
	  mkdir -p $$bad && cp $(FLAT_DIR)/$$grade/func_SS/status $$bad/status; \
	  awk -F'\t' -v OFS='\t' -v short="$$goal" \
	    '$$1 == "top_setup" || $$1 == "boundary_setup" { $$2 = sprintf("%.2f", short - 0.01) } 1' \
	    $(FLAT_DIR)/$$grade/func_SS/summary.txt > $$bad/summary.txt; \
	  if tclsh checks/flat/setup_goal.tcl $$grade "$$goal" $$bad >> $(FLAT_BAD)/setup_goal/report.txt; then \
	    echo "negative: the setup goal at $$grade passed 0.01 ps short"; exit 1; \
	  fi; \
	done
	$(call expect_failure,$(FLAT_BAD)/setup_goal/report.txt,tests/cases/flat_setup_goal.expect)

# ----------------------------------------------------------------------------
# Level figures
# ----------------------------------------------------------------------------
# $(call figures_layout,LEVEL,DEF,OUT,ENV), one shell command
define figures_layout
( mkdir -p $(dir $(3)); \
  FIGURES_LEVEL=$(1) FIGURES_DEF=$(2) FIGURES_KIT=$(KIT) FIGURES_OUT=$(3) FIGURES_PARTITION_CELL=rif_port $(4) \
    timeout $(FLAT_TIMEOUT) $(FLAT_LAYOUT_EXE) -no_splash -threads 2 -exit checks/figures/layout.tcl \
    > $(3:.txt=.log) 2>&1 || { grep -E '^(figures|Error)' $(3:.txt=.log) || tail -20 $(3:.txt=.log); rm -f $(3); } )
endef

FIGURES_TOP_ENV      = FIGURES_PARTITION_LEF=$(FLAT_INPUTS)/rif_port.lef
FIGURES_PORT_NETLIST = $(FLAT_INPUTS)/rif_port/rif_port.v
FIGURES_TOP_NETLIST  = $(FLAT_INPUTS)/wagga_rif/wagga_rif.v

# The clock figures come from the flat sessions at the grade that the
# layout is built for
FIGURES_GRADE ?= 1200

# $(call figures_report,REPORT,FLAT,PORT_NETLIST,TOP_NETLIST,PORT_FIGURES,TOP_FIGURES,PORT_DEF,TOP_DEF)
define figures_report
tclsh checks/figures/report.tcl $(1) $(2) $(FIGURES_GRADE) \
  netlist:rif_port=$(3) netlist:wagga_rif=$(4) layout:rif_port=$(5) layout:wagga_rif=$(6) def:rif_port=$(7) def:wagga_rif=$(8)
endef

FIGURES_PORT_DEF = $$(cat $(FLAT_INPUTS)/rif_port/layout.txt)
FIGURES_TOP_DEF  = $$(cat $(FLAT_INPUTS)/wagga_rif/layout.txt)

.PHONY: check-figures check-figures-negative
check-figures: $(FLAT_INPUTS)/manifest.txt
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FIGURES_SUMMARIES)
	@rm -rf $(FIGURES_DIR)/layout && mkdir -p $(FIGURES_DIR)/layout
	@$(call figures_layout,rif_port,$(FLAT_INPUTS)/rif_port/layout.def,$(FIGURES_DIR)/layout/rif_port.txt,)
	@$(call figures_layout,wagga_rif,$(FLAT_INPUTS)/wagga_rif/layout.def,$(FIGURES_DIR)/layout/wagga_rif.txt,$(FIGURES_TOP_ENV))
	$(call figures_report,$(FIGURES_DIR)/report.txt,$(FLAT_DIR),$(FIGURES_PORT_NETLIST),$(FIGURES_TOP_NETLIST),$(FIGURES_DIR)/layout/rif_port.txt,$(FIGURES_DIR)/layout/wagga_rif.txt,$(FIGURES_PORT_DEF),$(FIGURES_TOP_DEF))

# A partition netlist with 40% of its cells moved to SLVT, a top layout
# with one 14 um channel, and flat results whose strip runs 40 ps ahead of
# the partitions at SS and 40 ps behind them at FF must each fail their
# figure
FIGURES_BAD       := $(FIGURES_DIR)/negative
FIGURES_BAD_FLAT  := $(FIGURES_BAD)/flat
FIGURES_SESSIONS  := func_SS func_FF shift_SS shift_FF
FIGURES_FLAT      := $(FLAT_DIR)/$(FIGURES_GRADE)
FIGURES_BAD_GRADE := $(FIGURES_BAD_FLAT)/$(FIGURES_GRADE)
FIGURES_SUMMARIES := $(foreach session,$(FIGURES_SESSIONS),$(FIGURES_FLAT)/$(session)/summary.txt)

check-figures-negative: $(FLAT_INPUTS)/manifest.txt
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FIGURES_SUMMARIES)
	@rm -rf $(FIGURES_BAD) && mkdir -p $(FIGURES_BAD)
	tclsh tests/cases/figures_slvt_netlist.tcl $(FLAT_INPUTS)/rif_port/rif_port.v $(FIGURES_BAD)/rif_port.v 40
	tclsh tests/cases/figures_wide_channel.tcl $(FLAT_INPUTS)/wagga_rif/layout.def $(FLAT_INPUTS)/rif_port.lef $(FIGURES_BAD)/wagga_rif.def 14
	@$(call figures_layout,wagga_rif,$(FIGURES_BAD)/wagga_rif.def,$(FIGURES_BAD)/wagga_rif.txt,$(FIGURES_TOP_ENV))
	@mkdir -p $(FIGURES_BAD_FLAT)/inputs $(addprefix $(FIGURES_BAD_GRADE)/,$(FIGURES_SESSIONS))
	cp $(FLAT_INPUTS)/manifest.txt $(FIGURES_BAD_FLAT)/inputs/manifest.txt
	@for session in $(FIGURES_SESSIONS); do cp $(FIGURES_FLAT)/$$session/summary.txt $(FIGURES_BAD_GRADE)/$$session/summary.txt; done
	tclsh tests/cases/figures_strip_offset.tcl $(FIGURES_FLAT)/func_SS/summary.txt $(FIGURES_BAD_GRADE)/func_SS/summary.txt core_clk 40
	tclsh tests/cases/figures_strip_offset.tcl $(FIGURES_FLAT)/func_FF/summary.txt $(FIGURES_BAD_GRADE)/func_FF/summary.txt core_clk -40
	! $(call figures_report,$(FIGURES_BAD)/report.txt,$(FIGURES_BAD_FLAT),$(FIGURES_BAD)/rif_port.v,$(FIGURES_TOP_NETLIST),$(FIGURES_BAD)/none.txt,$(FIGURES_BAD)/wagga_rif.txt,none,$(FIGURES_BAD)/wagga_rif.def) > $(FIGURES_BAD)/report.log
	$(call expect_failure,$(FIGURES_BAD)/report.txt,tests/cases/figures_bad_layout.expect)
	$(call expect_failure,$(FIGURES_BAD)/report.txt,tests/cases/figures_strip_offset.expect)
