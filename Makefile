# ============================================================================
# Makefile : Wagga-RIF build and implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD    := build
THREADS  ?= 8

# The core clock's speed grade in MHz. The layout of both levels is built
# against the 1.2 GHz grade, and every tool reads the grade's period and
# budgets from the functional constraints (constraints/grade.tcl).
GRADE    ?= 1200
GRADES   := 1000 1200
GRADE_FILES := constraints/grade.tcl constraints/grade_$(GRADE).tcl
export RIF_GRADE := $(GRADE)
KIT_HOME ?= $(FLOW_HOME)/platforms/asap7
KIT      := $(BUILD)/kit

.PHONY: all ci-flow FORCE
all: ci-flow

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the sums of a stage's inputs and its settings, and is
# rewritten only when one of them changes, so make reruns a stage on content
# and not on file dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# Run-time copies of the ASAP7 files that the tools read, unpacked
VTS          := L R SL
LIB_GROUPS   := AO INVBUF OA SIMPLE SEQ
KIT_CORNERS  := SS TT FF

kit_lib_src = $(firstword $(wildcard \
  $(KIT_HOME)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_*.lib.gz \
  $(KIT_HOME)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_*.lib))
kit_vt = $(if $(filter SL,$(1)),SLVT,$(1)VT)

KIT_LIBS_SS := $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),$(KIT)/lib/$(group)_$(vt)_SS.lib))
KIT_LIBS_TT := $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),$(KIT)/lib/$(group)_$(vt)_TT.lib))
KIT_LIBS_FF := $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),$(KIT)/lib/$(group)_$(vt)_FF.lib))
KIT_SRAM_LIB := $(KIT)/lib/fakeram_256x128.lib
KIT_TECH_LEF := $(KIT)/lef/asap7_tech_1x.lef
KIT_CELL_LEF := $(foreach vt,$(VTS),$(KIT)/lef/asap7sc7p5t_$(vt).lef)
KIT_SRAM_LEF := $(KIT)/lef/fakeram_256x128.lef
KIT_RC       := $(KIT)/setRC.tcl
KIT_TRACKS   := $(KIT)/make_tracks.tcl
KIT_RCX      := $(KIT)/rcx_patterns.rules
KIT_FILES    := $(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF) $(KIT_SRAM_LIB) \
                $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEF) $(KIT_RC) $(KIT_TRACKS) $(KIT_RCX)

.PHONY: kit
kit: $(KIT_FILES)

define kit_lib_rule
$(KIT)/lib/$(1)_$(2)_$(3).lib:
	@mkdir -p $$(@D)
	src='$$(call kit_lib_src,$(1),$(call kit_vt,$(2)),$(3))'; \
	  test -n "$$$$src"; \
	  case "$$$$src" in *.gz) zcat "$$$$src" > $$@ ;; *) cp "$$$$src" $$@ ;; esac
endef
$(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),$(foreach corner,$(KIT_CORNERS),\
  $(eval $(call kit_lib_rule,$(group),$(vt),$(corner))))))

$(KIT_SRAM_LIB):
	@mkdir -p $(@D)
	cp $(KIT_HOME)/lib/NLDM/fakeram_256x128.lib $@
$(KIT_TECH_LEF):
	@mkdir -p $(@D)
	cp $(KIT_HOME)/lef/asap7_tech_1x_201209.lef $@
$(KIT)/lef/asap7sc7p5t_%.lef:
	@mkdir -p $(@D)
	cp $(KIT_HOME)/lef/asap7sc7p5t_28_$*_1x_220121a.lef $@
$(KIT_SRAM_LEF):
	@mkdir -p $(@D)
	cp $(KIT_HOME)/lef/fakeram_256x128.lef $@
$(KIT_RC):
	@mkdir -p $(@D)
	cp $(KIT_HOME)/setRC.tcl $@
$(KIT_TRACKS):
	@mkdir -p $(@D)
	cp $(KIT_HOME)/openRoad/make_tracks.tcl $@
$(KIT_RCX):
	@mkdir -p $(@D)
	cp $(KIT_HOME)/rcx_patterns.rules $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# $(call picture,DEF,PNG,POWER[,UM_PER_PIXEL]): OpenROAD draws the layout
# without a window
PICTURE_EXE ?= openroad

define picture
	FLOW_KIT=$(KIT) PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(2)) PICTURE_POWER=$(3) \
	PICTURE_RESOLUTION=$(or $(4),0.1) \
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-picture \
	  $(PICTURE_EXE) -no_splash -exit flow/lib/picture.tcl > $(2:.png=.picture.log) 2>&1
	@test -s $(2)
endef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# $(call stream,DEF,GDS,MACRO_LEFS,EMPTY_CELLS): KLayout streams the DEF with
# the kit's layer map and merges the kit's cell layouts
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LYT       := $(KIT_HOME)/KLayout/asap7.lyt
KIT_CELL_GDS  := $(foreach vt,$(VTS),$(KIT_HOME)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit's layer map puts pin shapes on datatype 251 and drawn metal on 0
KIT_PIN_DATATYPES := 251:0

define stream
	$(STREAM_PYTHON) flow/lib/stream.py --def $(1) --tech $(KIT_LYT) --pins $(KIT_PIN_DATATYPES) \
	  $(foreach lef,$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(3),--lef $(lef)) \
	  $(foreach gds,$(KIT_CELL_GDS),--gds $(gds)) $(foreach cell,$(4),--empty '$(cell)') \
	  --out $(2) > $(2:.gds=.stream.log) 2>&1 || { tail -20 $(2:.gds=.stream.log); exit 1; }
	@tail -2 $(2:.gds=.stream.log)
endef

# ----------------------------------------------------------------------------
# Tools and blocks
# ----------------------------------------------------------------------------
include tools/tools.mk
include $(sort $(wildcard flow/*/block.mk))
include $(sort $(wildcard checks/*.mk))
include ci.mk
include signoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-flow: rif_port-ci rif_port-equiv

.PHONY: clean-rif_port
clean-rif_port:
	rm -rf $(BUILD)/rif_port
