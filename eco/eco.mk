# ============================================================================
# eco.mk : release 1.3 ECO on the released top
# ============================================================================
# The released RTL, testbench, model and flow scripts build the base. The
# ECO patches copies of the RTL and the testbench in its own build folder,
# synthesizes the patched RTL as its reference netlist, and changes the
# base top's routed database by script.

ECO_DIR   := $(BUILD)/wagga_rif_eco
ECO_RTL   := $(ECO_DIR)/rtl
ECO_TB    := $(ECO_DIR)/tb
ECO_FINAL := $(ECO_DIR)/final
ECO_VIEWS := $(ECO_DIR)/views

ECO_RTL_PATCHES := eco/rif_slice.patch
ECO_TB_PATCHES  := eco/wagga_rif_tb.patch eco/rif_model.patch

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# Every source is copied, so that the ECO's file list names one folder. A
# patch that does not apply exactly stops the build.
$(ECO_DIR)/sources.sum: FORCE
	$(call content_stamp,rtl/*.sv tb/*.sv $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) design.json eco/design.py)

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.sum
	rm -rf $(ECO_RTL) $(ECO_TB) $(ECO_DIR)/patch
	mkdir -p $(ECO_DIR)/patch
	cp -r rtl tb $(ECO_DIR)/patch/
	for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --fuzz=0 -d $(ECO_DIR)/patch < $$patch || exit 1; \
	done
	mv $(ECO_DIR)/patch/rtl $(ECO_RTL)
	mv $(ECO_DIR)/patch/tb $(ECO_TB)
	rmdir $(ECO_DIR)/patch
	python3 eco/design.py design.json $(ECO_RTL) $(ECO_TB) $(ECO_DIR)/design.json
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/sources.done

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------
# The patched RTL is synthesized for the top alone, with the settings of the
# base. The layout does not use it: it is the reference for equivalence.
ECO_NETLIST := $(ECO_DIR)/synth/wagga_rif.v

$(ECO_DIR)/synth.sum: $(ECO_DIR)/sources.done $(TOP_LEF) $(PARTITION_LIB) FORCE
	$(call content_stamp,$(TOP_RTL) $(ECO_RTL_PATCHES) $(TOP_SDC) $(TOP_TOOLS_FILES) $(PARTITION_LIB) $(TOP_LEF) flow/wagga_rif/block.mk)

$(ECO_NETLIST): $(ECO_DIR)/synth.sum | $(TOP_LIBS_SS) $(TOP_LEFS)
	$(call synthesize_top,$(ECO_DIR)/synth,$(shell python3 flow/lib/rtl_files.py wagga_rif rtl | sed 's#rtl/#$(ECO_RTL)/#g'),$(TOP_FUNC),$(TOP_LIBS_SS) $(PARTITION_LIB),$(TOP_LEFS) $(TOP_LEF),$(TOP_DONT_USE))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Layout ECO
# ----------------------------------------------------------------------------
# The stage starts from a copy of the base's final database, so that a
# rebuilt base cannot change it midway
ECO_ENV    := $(filter-out FLOW_WORK=%,$(TOP_ENV)) FLOW_WORK=$(ECO_DIR)
ECO_SCRIPTS := eco/eco.tcl eco/patch.tcl flow/wagga_rif/trunks.tcl flow/wagga_rif/balance.tcl $(TOP_SETUP)

$(ECO_DIR)/0_base.odb: $(TOP_FINAL_ODB)
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv -f $@.tmp $@

$(ECO_DIR)/1_eco.sum: $(ECO_DIR)/0_base.odb $(TOP_MODE_VIEWS) FORCE
	$(call content_stamp,$(ECO_DIR)/0_base.odb $(TOP_FINAL)/wagga_rif.scan_chains $(ECO_SCRIPTS) $(TOP_MODE_VIEWS))
$(ECO_DIR)/1_eco.odb: $(ECO_DIR)/1_eco.sum
	$(call layout,eco/eco.tcl,$(ECO_DIR)/1_eco.log,$(ECO_ENV) ECO_BASE_CHAINS=$(TOP_FINAL)/wagga_rif.scan_chains)

.PHONY: eco-layout
eco-layout: $(ECO_DIR)/1_eco.odb

# ----------------------------------------------------------------------------
# Final stage
# ----------------------------------------------------------------------------
# The base's final stage fills the patched database and writes its netlist
# and chains, then the GDS and the picture are made as for the base
ECO_FINAL_ODB := $(ECO_FINAL)/wagga_rif.odb
ECO_GDS       := $(ECO_FINAL)/wagga_rif.gds

$(ECO_FINAL)/wagga_rif.sum: $(ECO_DIR)/1_eco.odb $(TOP_MODE_VIEWS) FORCE
	$(call content_stamp,$(ECO_DIR)/1_eco.odb flow/wagga_rif/final.tcl $(TOP_SETUP) $(TOP_MODE_VIEWS),1_eco)
$(ECO_FINAL_ODB): $(ECO_FINAL)/wagga_rif.sum
	$(call layout,flow/wagga_rif/final.tcl,$(ECO_FINAL)/final.log,$(ECO_ENV) FLOW_SOURCE=1_eco)
$(ECO_FINAL)/wagga_rif.def $(ECO_FINAL)/wagga_rif.v $(ECO_FINAL)/wagga_rif.scan_chains: $(ECO_FINAL_ODB)

# The DEF is written with the database, so the database stands for both
$(ECO_FINAL)/wagga_rif.streamed.gds: $(ECO_FINAL_ODB) $(PARTITION_GDS) flow/lib/stream.py
	$(STREAM_PYTHON) flow/lib/stream.py --def $(ECO_FINAL)/wagga_rif.def --tech $(KIT_LYT) --pins $(KIT_PIN_DATATYPES) \
	  $(foreach lef,$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_LEF),--lef $(lef)) \
	  $(foreach gds,$(KIT_CELL_GDS) $(PARTITION_GDS),--gds $(gds)) --empty 'fakeram_*' \
	  --out $@ > $(ECO_FINAL)/stream.log 2>&1 || { tail -20 $(ECO_FINAL)/stream.log; exit 1; }
	@tail -2 $(ECO_FINAL)/stream.log

$(ECO_GDS): $(ECO_FINAL)/wagga_rif.streamed.gds flow/wagga_rif/fold_cells.py
	$(STREAM_PYTHON) flow/wagga_rif/fold_cells.py $< $@

$(ECO_FINAL)/wagga_rif.png: $(ECO_FINAL_ODB) flow/wagga_rif/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-picture FLOW_KIT=$(KIT) PARTITION_LEF=$(TOP_LEF) \
	  PICTURE_DEF=$(ECO_FINAL)/wagga_rif.def PICTURE_PNG=$(abspath $@) \
	  $(PICTURE_EXE) -no_splash -exit flow/wagga_rif/image.tcl > $(ECO_FINAL)/image.log 2>&1 \
	  || { tail -20 $(ECO_FINAL)/image.log; exit 1; }
	@test -s $@

# The new cells highlighted over the strip above slices 1 to 3. The
# highlight is drawn only with the picture tool's window, so it runs with
# one off screen.
$(ECO_FINAL)/eco_cells.png: $(ECO_FINAL_ODB) eco/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-picture FLOW_KIT=$(KIT) PARTITION_LEF=$(TOP_LEF) \
	  PICTURE_DEF=$(ECO_FINAL)/wagga_rif.def PICTURE_PNG=$(abspath $@) \
	  $(PICTURE_EXE) -gui -no_splash eco/image.tcl > $(ECO_FINAL)/eco_cells.log 2>&1 \
	  || { tail -20 $(ECO_FINAL)/eco_cells.log; exit 1; }
	@test -s $@

.PHONY: eco-final
eco-final: $(ECO_FINAL_ODB) $(ECO_GDS) $(ECO_FINAL)/wagga_rif.png $(ECO_FINAL)/eco_cells.png

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The hand-off views of the patched top, written as the base's are, one
# session for each mode and corner
define eco_view_rule
$(ECO_VIEWS)/wagga_rif_$(if $(filter func,$(1)),,$(1)_)$(2).lib: $(ECO_FINAL_ODB) flow/wagga_rif/views.tcl $(TOP_SETUP) \
    $(PARTITION_VIEWS)/rif_port_all_$(2).lib
	$$(call layout,flow/wagga_rif/views.tcl,$(ECO_VIEWS)/views_$(1)_$(2).log,\
	  $(ECO_ENV) FLOW_MODE=$(1) FLOW_CORNER=$(2))
endef
$(foreach mode,func shift capture,$(foreach corner,SS TT FF,$(eval $(call eco_view_rule,$(mode),$(corner)))))

$(ECO_VIEWS)/wagga_rif.lef $(ECO_VIEWS)/wagga_rif.v $(ECO_VIEWS)/wagga_rif.scan_chains \
  $(ECO_VIEWS)/wagga_rif_func.sdc: $(ECO_VIEWS)/wagga_rif_SS.lib
$(ECO_VIEWS)/wagga_rif_shift.sdc: $(ECO_VIEWS)/wagga_rif_shift_SS.lib
$(ECO_VIEWS)/wagga_rif_capture.sdc: $(ECO_VIEWS)/wagga_rif_capture_SS.lib
$(foreach corner,SS TT FF,$(ECO_VIEWS)/wagga_rif_$(corner).spef): $(ECO_VIEWS)/wagga_rif_%.spef: $(ECO_VIEWS)/wagga_rif_%.lib ;

$(ECO_VIEWS)/wagga_rif.chain_order: $(ECO_FINAL_ODB) $(PARTITION_VIEWS)/rif_port.chain_order flow/lib/chain_order.tcl
	$(call layout,flow/lib/chain_order.tcl,$(ECO_VIEWS)/chain_order.log,\
	  CHAIN_SOURCE=$(ECO_FINAL_ODB) CHAIN_PARTITION=$(PARTITION_VIEWS)/rif_port.chain_order CHAIN_ORDER=$@)

$(ECO_VIEWS)/wagga_rif.capture_mask: $(ECO_VIEWS)/wagga_rif.chain_order flow/wagga_rif/capture_mask.tcl
	tclsh flow/wagga_rif/capture_mask.tcl $< $@

ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/,wagga_rif.lef wagga_rif.v wagga_rif.scan_chains wagga_rif.chain_order \
                    wagga_rif.capture_mask \
                    wagga_rif_func.sdc wagga_rif_shift.sdc wagga_rif_capture.sdc \
                    $(foreach corner,SS TT FF,wagga_rif_$(corner).lib wagga_rif_shift_$(corner).lib wagga_rif_capture_$(corner).lib wagga_rif_$(corner).spef))

.PHONY: eco-views
eco-views: $(ECO_VIEW_FILES)
