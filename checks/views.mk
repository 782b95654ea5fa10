# ============================================================================
# views.mk : hand-off views read back and timing models against flat
# ============================================================================

include tools/views.mk

BUILD         ?= build
VIEWS_DIR     := $(BUILD)/checks/views
VIEWS_LOAD    := $(VIEWS_DIR)/load
VIEWS_ARCS    := $(VIEWS_DIR)/arcs
VIEWS_TIMEOUT ?= 1800
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The views and final layouts of the build. The checks never write there,
# and they never rebuild a view: a missing file fails its check.
VIEWS_PORT       ?= $(BUILD)/rif_port/views
VIEWS_TOP        ?= $(BUILD)/wagga_rif/views
VIEWS_PORT_FINAL ?= $(BUILD)/rif_port/final
VIEWS_TOP_FINAL  ?= $(BUILD)/wagga_rif/final
VIEWS_PORT_ORDER ?= $(VIEWS_PORT)/rif_port.chain_order
VIEWS_TOP_ORDER  ?= $(VIEWS_TOP)/wagga_rif.chain_order
VIEWS_TOP_MASK   ?= $(VIEWS_TOP)/wagga_rif.capture_mask

# The constraints of each mode are handed over for each grade. The timing
# views are one set, written at the build's grade.
VIEWS_GRADES ?= $(GRADES)
VIEWS_MODES  := func shift capture
views_sdcs    = $(foreach mode,$(VIEWS_MODES),$(foreach grade,$(VIEWS_GRADES),$(mode)_$(grade)))

views_dir   = $(if $(filter rif_port,$(1)),$(VIEWS_PORT),$(VIEWS_TOP))
views_final = $(if $(filter rif_port,$(1)),$(VIEWS_PORT_FINAL),$(VIEWS_TOP_FINAL))
views_libs  = $(foreach corner,SS TT FF,$(1)_$(corner) $(1)_shift_$(corner) $(1)_capture_$(corner) \
                $(if $(filter rif_port,$(1)),$(1)_all_$(corner)))

VIEWS_CLOCKS_rif_port_func     := core_clk
VIEWS_CLOCKS_rif_port_shift    := scan_clk
VIEWS_CLOCKS_rif_port_capture  := scan_clk
VIEWS_CLOCKS_wagga_rif_func    := core_clk ring_clk
VIEWS_CLOCKS_wagga_rif_shift   := scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4
VIEWS_CLOCKS_wagga_rif_capture := scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# $(call views_load,LEVEL,WHAT,TAG,ENV), one shell command: one view read
# by the open timer in a session of its own. The report fails a session
# that stops, and every warning or error while a view is read.
define views_load
( mkdir -p $(VIEWS_LOAD); rm -f $(VIEWS_LOAD)/$(1)_$(3).txt; \
  echo "views: $(1) $(3) from $$(date +%T)"; \
  VIEWS_LEVEL=$(1) VIEWS_WHAT=$(2) VIEWS_KIT=$(KIT) VIEWS_OUT=$(VIEWS_LOAD)/$(1)_$(3).txt \
  VIEWS_NETLIST=$(call views_dir,$(1))/$(1).v VIEWS_PARTITION_LIB=$(VIEWS_PORT)/rif_port_SS.lib \
  VIEWS_PARTITION_LEF=$(VIEWS_PORT)/rif_port.lef $(4) \
  timeout $(VIEWS_TIMEOUT) $(OPENROAD_EXE) -no_splash -threads 4 -exit checks/views/load.tcl \
    > $(VIEWS_LOAD)/$(1)_$(3).log 2>&1 || true )
endef

# $(call views_level,LEVEL), one shell command: every view of a level
define views_level
( $(call views_load,$(1),lef,lef,VIEWS_LEF=$(call views_dir,$(1))/$(1).lef VIEWS_DEF=$(call views_final,$(1))/$(1).def); \
  $(call views_load,$(1),netlist,netlist,); \
  for lib in $(call views_libs,$(1)); do \
    $(call views_load,$(1),liberty,$$lib,VIEWS_LIB=$(call views_dir,$(1))/$$lib.lib VIEWS_PORTS=$(VIEWS_LOAD)/$(1)_netlist.txt.ports); \
  done; \
  for corner in SS TT FF; do \
    $(call views_load,$(1),spef,spef_$$corner,VIEWS_CORNER=$$corner VIEWS_SPEF=$(call views_dir,$(1))/$(1)_$$corner.spef); \
  done; \
  $(foreach sdc,$(views_sdcs),\
    $(call views_load,$(1),sdc,sdc_$(sdc),VIEWS_SDC=$(call views_dir,$(1))/$(1)_$(sdc).sdc \
      VIEWS_CLOCKS='$(VIEWS_CLOCKS_$(1)_$(firstword $(subst _, ,$(sdc))))' \
      VIEWS_PERIOD="$(if $(filter func_%,$(sdc)),$(call views_period,$(lastword $(subst _, ,$(sdc)))))");) true )
endef

# The core period of a grade in ps, from its own file
views_period = $$(echo 'source constraints/grade_$(1).tcl; puts $$::core_period' | tclsh)

views_results = $(addprefix $(VIEWS_LOAD)/$(1)_,lef.txt netlist.txt $(addsuffix .txt,$(call views_libs,$(1))) \
                  spef_SS.txt spef_TT.txt spef_FF.txt $(addprefix sdc_,$(addsuffix .txt,$(views_sdcs)))) \
                $(VIEWS_DIR)/gds_$(1).txt $(VIEWS_DIR)/chains_$(1).txt \
                $(if $(filter wagga_rif,$(1)),$(VIEWS_DIR)/mask_wagga_rif.txt)

# The partition draws its M1 rails 23 nm past its outline, which the top
# reads from this GDS into its own abstract of the partition
VIEWS_OVERHANG_rif_port  := 0.023
VIEWS_OVERHANG_wagga_rif := 0

# $(call views_gds,LEVEL,GDS,OUT), one shell command
define views_gds
( echo "views: $(1) gds from $$(date +%T)"; \
  $(VIEWS_PYTHON) checks/views/gds.py --gds $(2) --def $(call views_final,$(1))/$(1).def --top $(1) \
    --empty 'fakeram_*' --overhang $(VIEWS_OVERHANG_$(1)) --out $(3) > $(3:.txt=.log) 2>&1 || true )
endef

# $(call views_chains,LEVEL,ORDER,OUT), one shell command
define views_chains
( python3 checks/views/chains.py --level $(1) --order $(2) --stitching $(call views_dir,$(1))/$(1).scan_chains \
    --netlist $(call views_dir,$(1))/$(1).v --partition-order $(VIEWS_PORT_ORDER) \
    --partition-stitching $(VIEWS_PORT)/rif_port.scan_chains --partition-netlist $(VIEWS_PORT)/rif_port.v \
    --out $(3) > $(3:.txt=.log) 2>&1 || true )
endef

# The capture mask against the top's chain order: every way's read_row in
# every partition, 8 partitions of 4 ways with 128-bit rows
VIEWS_MASK_SIZE := --partitions 8 --ways 4 --row-bits 128

# $(call views_mask,MASK,OUT), one shell command
define views_mask
( rm -f $(2); echo "views: wagga_rif capture mask from $$(date +%T)"; \
  python3 checks/views/mask.py --mask $(1) --order $(VIEWS_TOP_ORDER) $(VIEWS_MASK_SIZE) \
    --out $(2) > $(2:.txt=.log) 2>&1 || true )
endef

# ----------------------------------------------------------------------------
# Timing models against flat timing
# ----------------------------------------------------------------------------
# The model of each mode and level at SS and FF, read at grid points of its
# own tables, against the same build's netlists and SPEF timed flat in the
# same mode at each grade. The one set of models must serve both grades.
# The top's constraints derate a model's delay arcs by 0.95 and 1.05.
VIEWS_ARC_MODES   := func shift capture
VIEWS_ARC_CORNERS := SS FF
VIEWS_DERATE      := 0.95 1.05

# $(call views_model,LEVEL,MODE,CORNER) and $(call views_arc_base,LEVEL,MODE,CORNER,GRADE)
views_model    = $(call views_dir,$(1))/$(1)_$(if $(filter func,$(2)),,$(2)_)$(3).lib
views_arc_base = $(VIEWS_ARCS)/$(4)/$(1)_$(2)_$(3)

views_arc_env = RIF_GRADE=$(4) ARCS_LEVEL=$(1) ARCS_MODE=$(2) ARCS_CORNER=$(3) ARCS_KIT=$(KIT) \
  ARCS_CONDITIONS=$(call views_arc_base,$(1),$(2),$(3),$(4)).conditions.tcl \
  ARCS_OUT=$(call views_arc_base,$(1),$(2),$(3),$(4)).flat.tsv \
  ARCS_PORT_NETLIST=$(VIEWS_PORT)/rif_port.v ARCS_PORT_SPEF=$(VIEWS_PORT)/rif_port_$(3).spef \
  ARCS_TOP_NETLIST=$(VIEWS_TOP)/wagga_rif.v ARCS_TOP_SPEF=$(VIEWS_TOP)/wagga_rif_$(3).spef

# $(call views_flat,LEVEL,MODE,CORNER,GRADE), one shell command
define views_flat
( mkdir -p $(VIEWS_ARCS)/$(4); rm -f $(call views_arc_base,$(1),$(2),$(3),$(4)).flat.tsv; \
  echo "views: $(1) $(2) $(3) flat arcs at grade $(4) from $$(date +%T)"; \
  python3 checks/views/arcs.py conditions --mode $(2) $(call views_model,$(1),$(2),$(3)) $(1) \
    $(call views_arc_base,$(1),$(2),$(3),$(4)).conditions.tcl > $(call views_arc_base,$(1),$(2),$(3),$(4)).conditions.log 2>&1 \
  && $(call views_arc_env,$(1),$(2),$(3),$(4)) timeout $(VIEWS_TIMEOUT) \
    $(call views_timer,checks/views/arcs.tcl,$(call views_arc_base,$(1),$(2),$(3),$(4)).flat.log) || true )
endef

views_arc_runs = $(foreach level,rif_port wagga_rif,$(foreach mode,$(VIEWS_ARC_MODES),$(foreach corner,$(VIEWS_ARC_CORNERS),\
  $(foreach grade,$(VIEWS_GRADES),--run $(level) $(mode) $(corner) $(grade) $(call views_model,$(level),$(mode),$(corner)) \
    $(call views_arc_base,$(level),$(mode),$(corner),$(grade)).flat.tsv))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: views-check views-check-negative

views-check: | kit
	@mkdir -p $(VIEWS_DIR)
	@$(call views_level,rif_port)
	@$(call views_level,wagga_rif)
	@$(call views_gds,rif_port,$(VIEWS_PORT_FINAL)/rif_port.gds,$(VIEWS_DIR)/gds_rif_port.txt)
	@$(call views_gds,wagga_rif,$(VIEWS_TOP_FINAL)/wagga_rif.gds,$(VIEWS_DIR)/gds_wagga_rif.txt)
	@$(call views_chains,rif_port,$(VIEWS_PORT_ORDER),$(VIEWS_DIR)/chains_rif_port.txt)
	@$(call views_chains,wagga_rif,$(VIEWS_TOP_ORDER),$(VIEWS_DIR)/chains_wagga_rif.txt)
	@$(call views_mask,$(VIEWS_TOP_MASK),$(VIEWS_DIR)/mask_wagga_rif.txt)
	@for level in rif_port wagga_rif; do for mode in $(VIEWS_ARC_MODES); do for corner in $(VIEWS_ARC_CORNERS); do \
	  for grade in $(VIEWS_GRADES); do $(MAKE) --no-print-directory views-flat-$$level-$$mode-$$corner-$$grade; done; \
	done; done; done
	@status=0; \
	python3 checks/views/report.py $(VIEWS_DIR)/report.txt \
	  $(call views_results,rif_port) $(call views_results,wagga_rif) || status=1; \
	python3 checks/views/arcs.py compare --derate $(VIEWS_DERATE) --report $(VIEWS_DIR)/arcs.txt \
	  $(views_arc_runs) > /dev/null || status=1; \
	sed -n '/^level/,/^$$/p' $(VIEWS_DIR)/arcs.txt; tail -1 $(VIEWS_DIR)/arcs.txt; exit $$status

views-flat-%: | kit
	@$(call views_flat,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),$(word 4,$(subst -, ,$*)))

# ----------------------------------------------------------------------------
# Negative cases
# ----------------------------------------------------------------------------
# Each broken copy of a view must fail its check with the fault named. Of
# the partition: a pin moved to the wrong side, a port missing from the
# timing view, a constraint on a port that does not exist, a net without
# parasitics, a cell without a view, a cell without shapes in the GDS, a
# flop dropped from the chain order and a setup arc made 20 ps optimistic.
# Of the top: a capture model with one clock-to-output arc of pair 1 made
# 20 ps optimistic, a masked flop given the next position and a masked
# output left out.
VIEWS_BAD := $(VIEWS_DIR)/negative

# The other grade's functional constraints, read against the build grade's
# period, must fail
VIEWS_OTHER_GRADE = $(firstword $(filter-out $(GRADE),$(VIEWS_GRADES)))

# $(call views_expect,FILE,PATTERN): the check failed and named the fault
define views_expect
	@grep -qE -- '$(2)' $(1) || { echo "negative: $(1) lacks '$(2)'"; exit 1; }
	@echo "negative: $(1) failed as expected"
endef

views-check-negative: | kit
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	python3 checks/views/bad_views.py lef-pin-side $(VIEWS_PORT)/rif_port.lef $(VIEWS_BAD)/rif_port.lef hdr_valid
	python3 checks/views/bad_views.py liberty-drop-pin $(VIEWS_PORT)/rif_port_SS.lib $(VIEWS_BAD)/rif_port_SS.lib hdr_valid
	python3 checks/views/bad_views.py sdc-stray-port $(VIEWS_PORT)/rif_port_func_$(GRADE).sdc $(VIEWS_BAD)/rif_port_func_$(GRADE).sdc
	python3 checks/views/bad_views.py spef-drop-net $(VIEWS_PORT)/rif_port_SS.spef $(VIEWS_BAD)/rif_port_SS.spef hdr_valid
	python3 checks/views/bad_views.py netlist-bad-master $(VIEWS_PORT)/rif_port.v $(VIEWS_BAD)/rif_port.v SDFHx1_ASAP7_75t_L
	$(VIEWS_PYTHON) checks/views/bad_views.py gds-empty-cell $(VIEWS_PORT_FINAL)/rif_port.gds $(VIEWS_BAD)/rif_port.gds 'SDFHx1_.*'
	python3 checks/views/bad_views.py drop-flop $(VIEWS_PORT_ORDER) $(VIEWS_BAD)/rif_port.chain_order 1
	python3 checks/views/arcs.py optimistic $(VIEWS_PORT)/rif_port_SS.lib 'hdr_data[0]' setup 20 $(VIEWS_BAD)/rif_port_SS.model.lib
	python3 checks/views/arcs.py optimistic $(VIEWS_TOP)/wagga_rif_capture_SS.lib 'hdr3_ready' late 20 \
	  $(VIEWS_BAD)/wagga_rif_capture_SS.model.lib --clock scan_clk1
	python3 checks/views/bad_views.py mask-move-flop $(VIEWS_TOP_MASK) $(VIEWS_BAD)/moved.capture_mask 5
	python3 checks/views/bad_views.py mask-drop-output $(VIEWS_TOP_MASK) $(VIEWS_BAD)/short.capture_mask vrd1_valid

	@$(MAKE) --no-print-directory VIEWS_LOAD=$(VIEWS_BAD) views-bad-sessions
	! python3 checks/views/report.py $(VIEWS_BAD)/report.txt $(addprefix $(VIEWS_BAD)/rif_port_,lef.txt SS.txt sdc.txt spef.txt netlist.txt) \
	  $(VIEWS_BAD)/gds.txt $(VIEWS_BAD)/chains.txt $(VIEWS_BAD)/mask_moved.txt $(VIEWS_BAD)/mask_short.txt > $(VIEWS_BAD)/report.log
	$(call views_expect,$(VIEWS_BAD)/rif_port_lef.txt,FAIL rif_port lef: 1 pins off their side: .hdr_valid .north.)
	$(call views_expect,$(VIEWS_BAD)/rif_port_SS.txt,FAIL rif_port liberty: rif_port_SS.lib: 1 ports missing hdr_valid)
	$(call views_expect,$(VIEWS_BAD)/report.txt,FAIL .*rif_port_sdc.txt: while reading rif_port_func_$(GRADE).sdc: .*no_such_port. not found)
	$(call views_expect,$(VIEWS_BAD)/rif_port_sdc_period.txt,FAIL rif_port sdc: rif_port_func_$(VIEWS_OTHER_GRADE).sdc: core_clk period [0-9.]+ ps. [0-9.]+ ps expected)
	$(call views_expect,$(VIEWS_BAD)/rif_port_spef.txt,FAIL rif_port spef: rif_port_SS.spef: 1 loaded nets without parasitics: hdr_valid)
	$(call views_expect,$(VIEWS_BAD)/report.txt,FAIL .*rif_port_netlist.txt: no result)
	$(call views_expect,$(VIEWS_BAD)/rif_port_netlist.log,NO_SUCH_CELL)
	$(call views_expect,$(VIEWS_BAD)/gds.txt,FAIL rif_port gds: no empty cell referenced.*SDFHx1_)
	$(call views_expect,$(VIEWS_BAD)/chains.txt,FAIL rif_port chains: chain 1 lists)
	$(call views_expect,$(VIEWS_BAD)/mask_moved.txt,FAIL wagga_rif capture mask: 1 masked flops not at their position)
	$(call views_expect,$(VIEWS_BAD)/mask_short.txt,FAIL wagga_rif capture mask: 5 masked outputs)
	! python3 checks/views/arcs.py compare --derate $(VIEWS_DERATE) --report $(VIEWS_BAD)/arcs.txt \
	  $(foreach grade,$(VIEWS_GRADES),--run rif_port func SS $(grade) $(VIEWS_BAD)/rif_port_SS.model.lib \
	    $(call views_arc_base,rif_port,func,SS,$(grade)).flat.tsv) > /dev/null
	@for grade in $(VIEWS_GRADES); do \
	  pattern="FAIL rif_port func SS $$grade hdr_data\[0\] setup rise: .* optimistic by [0-9]+\.[0-9]+ ps"; \
	  grep -qE -- "$$pattern" $(VIEWS_BAD)/arcs.txt || { echo "negative: $(VIEWS_BAD)/arcs.txt lacks '$$pattern'"; exit 1; }; \
	done
	@echo "negative: $(VIEWS_BAD)/arcs.txt failed as expected at $(VIEWS_GRADES)"
	! python3 checks/views/arcs.py compare --derate $(VIEWS_DERATE) --report $(VIEWS_BAD)/arcs_capture.txt \
	  --run wagga_rif capture SS $(GRADE) $(VIEWS_BAD)/wagga_rif_capture_SS.model.lib \
	  $(call views_arc_base,wagga_rif,capture,SS,$(GRADE)).flat.tsv > /dev/null
	$(call views_expect,$(VIEWS_BAD)/arcs_capture.txt,FAIL wagga_rif capture SS $(GRADE) hdr3_ready late rise: .* optimistic by [0-9]+\.[0-9]+ ps)
	@echo "views-check-negative: every broken view failed its check"

# The broken views, each read as the check reads the real one
.PHONY: views-bad-sessions
views-bad-sessions:
	@$(call views_load,rif_port,lef,lef,VIEWS_LEF=$(VIEWS_BAD)/rif_port.lef VIEWS_DEF=$(VIEWS_PORT_FINAL)/rif_port.def)
	@$(call views_load,rif_port,netlist,ports,)
	@$(call views_load,rif_port,liberty,SS,VIEWS_LIB=$(VIEWS_BAD)/rif_port_SS.lib VIEWS_PORTS=$(VIEWS_BAD)/rif_port_ports.txt.ports)
	@$(call views_load,rif_port,sdc,sdc,VIEWS_SDC=$(VIEWS_BAD)/rif_port_func_$(GRADE).sdc VIEWS_CLOCKS=core_clk)
	@$(call views_load,rif_port,sdc,sdc_period,VIEWS_SDC=$(VIEWS_PORT)/rif_port_func_$(VIEWS_OTHER_GRADE).sdc \
	  VIEWS_CLOCKS=core_clk VIEWS_PERIOD="$(call views_period,$(GRADE))")
	@$(call views_load,rif_port,spef,spef,VIEWS_CORNER=SS VIEWS_SPEF=$(VIEWS_BAD)/rif_port_SS.spef)
	@$(call views_load,rif_port,netlist,netlist,VIEWS_NETLIST=$(VIEWS_BAD)/rif_port.v)
	@$(call views_gds,rif_port,$(VIEWS_BAD)/rif_port.gds,$(VIEWS_BAD)/gds.txt)
	@$(call views_chains,rif_port,$(VIEWS_BAD)/rif_port.chain_order,$(VIEWS_BAD)/chains.txt)
	@$(call views_mask,$(VIEWS_BAD)/moved.capture_mask,$(VIEWS_BAD)/mask_moved.txt)
	@$(call views_mask,$(VIEWS_BAD)/short.capture_mask,$(VIEWS_BAD)/mask_short.txt)
