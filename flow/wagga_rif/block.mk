# ============================================================================
# block.mk : top level stages
# ============================================================================

include tools/wagga_rif.mk

TOP_DIR   := $(BUILD)/wagga_rif
TOP_RTL   := $(shell python3 flow/lib/rtl_files.py wagga_rif rtl)
TOP_FUNC  := constraints/wagga_rif_func.sdc
TOP_SDC   := $(TOP_FUNC) constraints/wagga_rif_shift.sdc constraints/wagga_rif_capture.sdc constraints/wagga_rif_common.sdc \
             $(GRADE_FILES)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The abstract, timing views and GDS of the hardened partition. A run is
# started from a copy of them (PARTITION_VIEWS), so that a new partition
# build cannot change it midway.
PARTITION_VIEWS    ?= $(BUILD)/rif_port/views
PARTITION_LEF      ?= $(PARTITION_VIEWS)/rif_port.lef
PARTITION_LIB      ?= $(PARTITION_VIEWS)/rif_port_SS.lib
PARTITION_LIB_FAST ?= $(PARTITION_VIEWS)/rif_port_FF.lib
PARTITION_ALL      := $(PARTITION_VIEWS)/rif_port_all_SS.lib $(PARTITION_VIEWS)/rif_port_all_FF.lib
PARTITION_GDS      ?= $(firstword $(wildcard $(PARTITION_VIEWS)/rif_port.gds) $(BUILD)/rif_port/final/rif_port.gds)

# The layout reads the abstract with its obstructions clipped to the
# outline and the shapes that the partition draws past it added one by one
TOP_LEF := $(BUILD)/wagga_rif/rif_port.lef

$(TOP_LEF): $(PARTITION_LEF) $(PARTITION_GDS) flow/wagga_rif/abstract.py FORCE
	@mkdir -p $(@D)
	$(STREAM_PYTHON) flow/wagga_rif/abstract.py $(PARTITION_LEF) $(PARTITION_GDS) $@ rif_port

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# RVT is the first threshold, so it gives the flops and the clock buffers.
# LVT serves the few paths that need it.
TOP_LIBS_SS  := $(foreach vt,R L,$(foreach group,$(LIB_GROUPS),$(KIT)/lib/$(group)_$(vt)_SS.lib))
TOP_LEFS     := $(KIT_TECH_LEF) $(KIT)/lef/asap7sc7p5t_R.lef $(KIT)/lef/asap7sc7p5t_L.lef
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
TOP_NETLIST := $(TOP_DIR)/synth/wagga_rif.v

$(TOP_DIR)/synth.sum: $(TOP_LEF) $(PARTITION_LIB) FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_TOOLS_FILES) $(PARTITION_LIB) $(TOP_LEF) flow/wagga_rif/block.mk)

$(TOP_NETLIST): $(TOP_DIR)/synth.sum | $(TOP_LIBS_SS) $(TOP_LEFS)
	$(call synthesize_top,$(TOP_DIR)/synth,$(TOP_RTL),$(TOP_FUNC),$(TOP_LIBS_SS) $(PARTITION_LIB),$(TOP_LEFS) $(TOP_LEF),$(TOP_DONT_USE))

.PHONY: wagga_rif-synth
wagga_rif-synth: $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own as
# .odb and .def. Its stamp holds the sums of the scripts and of that input.
TOP_SETUP := flow/wagga_rif/setup.tcl flow/wagga_rif/scan.tcl flow/lib/flow.tcl flow/lib/report.tcl flow/lib/eco.tcl \
             flow/lib/scan.tcl $(TOP_SDC) $(TOP_TOOLS_FILES) $(TOP_LEF) $(PARTITION_LIB)
TOP_MODE_VIEWS := $(PARTITION_LIB_FAST) $(PARTITION_ALL) $(PARTITION_VIEWS)/rif_port_SS.clock $(PARTITION_VIEWS)/rif_port_FF.clock
TOP_ENV   := FLOW_BLOCK=wagga_rif FLOW_KIT=$(KIT) FLOW_WORK=$(TOP_DIR) THREADS=$(THREADS) \
             PARTITION_LEF=$(TOP_LEF) PARTITION_LIB=$(PARTITION_LIB) \
             PARTITION_LIB_FAST=$(PARTITION_LIB_FAST)

$(TOP_DIR)/1_floorplan.sum: $(TOP_NETLIST) FORCE
	$(call content_stamp,$(TOP_NETLIST) flow/wagga_rif/floorplan.tcl $(TOP_SETUP))
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.sum | kit
	$(call layout,flow/wagga_rif/floorplan.tcl,$(TOP_DIR)/1_floorplan.log,$(TOP_ENV) TOP_NETLIST=$(TOP_NETLIST))

$(TOP_DIR)/2_pdn.sum: $(TOP_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(TOP_DIR)/1_floorplan.odb flow/wagga_rif/pdn.tcl $(TOP_SETUP))
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_pdn.sum
	$(call layout,flow/wagga_rif/pdn.tcl,$(TOP_DIR)/2_pdn.log,$(TOP_ENV))

$(TOP_DIR)/3_place.sum: $(TOP_DIR)/2_pdn.odb FORCE
	$(call content_stamp,$(TOP_DIR)/2_pdn.odb flow/wagga_rif/place.tcl $(TOP_SETUP))
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.sum
	$(call layout,flow/wagga_rif/place.tcl,$(TOP_DIR)/3_place.log,$(TOP_ENV))

$(TOP_DIR)/4_cts.sum: $(TOP_DIR)/3_place.odb $(TOP_MODE_VIEWS) FORCE
	$(call content_stamp,$(TOP_DIR)/3_place.odb flow/wagga_rif/clock.tcl flow/wagga_rif/trunks.tcl $(TOP_SETUP) $(TOP_MODE_VIEWS))
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.sum
	$(call layout,flow/wagga_rif/clock.tcl,$(TOP_DIR)/4_cts.log,$(TOP_ENV))

$(TOP_DIR)/5_route.sum: $(TOP_DIR)/4_cts.odb $(TOP_MODE_VIEWS) FORCE
	$(call content_stamp,$(TOP_DIR)/4_cts.odb flow/wagga_rif/route.tcl $(TOP_SETUP) $(TOP_MODE_VIEWS))
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.sum
	$(call layout,flow/wagga_rif/route.tcl,$(TOP_DIR)/5_route.log,$(TOP_ENV))

# The ECO repairs what the routed database still misses on its extracted
# wires, and routes again only the nets that it touched
$(TOP_DIR)/6_eco.sum: $(TOP_DIR)/5_route.odb $(TOP_MODE_VIEWS) FORCE
	$(call content_stamp,$(TOP_DIR)/5_route.odb flow/wagga_rif/eco.tcl flow/wagga_rif/balance.tcl flow/wagga_rif/trunks.tcl $(TOP_SETUP) $(TOP_MODE_VIEWS))
$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_eco.sum
	$(call layout,flow/wagga_rif/eco.tcl,$(TOP_DIR)/6_eco.log,$(TOP_ENV))

.PHONY: wagga_rif-floorplan wagga_rif-pdn wagga_rif-place wagga_rif-clock wagga_rif-route wagga_rif-eco
wagga_rif-floorplan: $(TOP_DIR)/1_floorplan.odb
wagga_rif-pdn:       $(TOP_DIR)/2_pdn.odb
wagga_rif-place:     $(TOP_DIR)/3_place.odb
wagga_rif-clock:     $(TOP_DIR)/4_cts.odb
wagga_rif-route:     $(TOP_DIR)/5_route.odb
wagga_rif-eco:       $(TOP_DIR)/6_eco.odb

# ----------------------------------------------------------------------------
# Final stage
# ----------------------------------------------------------------------------
# Fill, the final database, DEF, netlist and chain order, then the GDS with
# the partitions' and the kit's cell layouts merged, and a picture
TOP_FINAL        := $(TOP_DIR)/final
TOP_FINAL_SOURCE ?= 6_eco
TOP_FINAL_ODB    := $(TOP_FINAL)/wagga_rif.odb
TOP_GDS          := $(TOP_FINAL)/wagga_rif.gds

$(TOP_FINAL)/wagga_rif.sum: $(TOP_DIR)/$(TOP_FINAL_SOURCE).odb $(TOP_MODE_VIEWS) FORCE
	$(call content_stamp,$(TOP_DIR)/$(TOP_FINAL_SOURCE).odb flow/wagga_rif/final.tcl $(TOP_SETUP) $(TOP_MODE_VIEWS),$(TOP_FINAL_SOURCE))
$(TOP_FINAL_ODB): $(TOP_FINAL)/wagga_rif.sum
	$(call layout,flow/wagga_rif/final.tcl,$(TOP_FINAL)/final.log,$(TOP_ENV) FLOW_SOURCE=$(TOP_FINAL_SOURCE))
$(TOP_FINAL)/wagga_rif.def: $(TOP_FINAL_ODB)

$(TOP_FINAL)/wagga_rif.streamed.gds: $(TOP_FINAL)/wagga_rif.def $(PARTITION_GDS) flow/lib/stream.py
	$(STREAM_PYTHON) flow/lib/stream.py --def $< --tech $(KIT_LYT) --pins $(KIT_PIN_DATATYPES) \
	  $(foreach lef,$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_LEF),--lef $(lef)) \
	  $(foreach gds,$(KIT_CELL_GDS) $(PARTITION_GDS),--gds $(gds)) --empty 'fakeram_*' \
	  --out $@ > $(TOP_FINAL)/stream.log 2>&1 || { tail -20 $(TOP_FINAL)/stream.log; exit 1; }
	@tail -2 $(TOP_FINAL)/stream.log

$(TOP_GDS): $(TOP_FINAL)/wagga_rif.streamed.gds flow/wagga_rif/fold_cells.py
	$(STREAM_PYTHON) flow/wagga_rif/fold_cells.py $< $@

$(TOP_FINAL)/wagga_rif.png: $(TOP_FINAL)/wagga_rif.def flow/wagga_rif/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-picture FLOW_KIT=$(KIT) PARTITION_LEF=$(TOP_LEF) \
	  PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) \
	  $(PICTURE_EXE) -no_splash -exit flow/wagga_rif/image.tcl > $(TOP_FINAL)/image.log 2>&1 \
	  || { tail -20 $(TOP_FINAL)/image.log; exit 1; }
	@test -s $@

.PHONY: wagga_rif-final wagga_rif-gds wagga_rif-image
wagga_rif-final: $(TOP_FINAL_ODB) $(TOP_GDS) $(TOP_FINAL)/wagga_rif.png
wagga_rif-gds:   $(TOP_GDS)
wagga_rif-image: $(TOP_FINAL)/wagga_rif.png

# ----------------------------------------------------------------------------
# Committed copies
# ----------------------------------------------------------------------------
# The bump feed points that the power grid stage writes are kept in the
# sign-off configuration, which checks them against the built file
.PHONY: wagga_rif-power-sources
wagga_rif-power-sources: $(TOP_DIR)/2_pdn.odb
	cp $(TOP_DIR)/power_sources.toml signoff/wagga_rif_power.toml

clean-wagga_rif:
	rm -rf $(TOP_DIR)/synth $(TOP_DIR)/final $(TOP_DIR)/*.sum $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.log

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Liberty of each mode and corner, each from a session of its own with one
# corner of the top and the partition's view of every mode at that corner,
# at the build's grade. The functional SS session also writes the abstract,
# the netlist and its scan chains, and every functional session the SPEF of
# its corner. The constraints of each mode and grade come from a session of
# their own with that grade's constraints.
TOP_VIEWS := $(TOP_DIR)/views

define top_view_rule
$(TOP_VIEWS)/wagga_rif_$(if $(filter func,$(1)),,$(1)_)$(2).lib: $(TOP_FINAL_ODB) flow/wagga_rif/views.tcl $(TOP_SETUP) \
    $(PARTITION_VIEWS)/rif_port_all_$(2).lib
	$$(call layout,flow/wagga_rif/views.tcl,$(TOP_VIEWS)/views_$(1)_$(2).log,\
	  $(TOP_ENV) FLOW_MODE=$(1) FLOW_CORNER=$(2))
endef
$(foreach mode,func shift capture,$(foreach corner,SS TT FF,$(eval $(call top_view_rule,$(mode),$(corner)))))

define top_sdc_rule
$(TOP_VIEWS)/wagga_rif_$(1)_$(2).sdc: $(TOP_FINAL_ODB) flow/wagga_rif/views.tcl $(TOP_SETUP) constraints/grade_$(2).tcl \
    $(PARTITION_VIEWS)/rif_port_all_SS.lib
	$$(call layout,flow/wagga_rif/views.tcl,$(TOP_VIEWS)/views_sdc_$(1)_$(2).log,\
	  $(TOP_ENV) RIF_GRADE=$(2) FLOW_VIEW=sdc FLOW_MODE=$(1) FLOW_CORNER=SS)
endef
$(foreach mode,func shift capture,$(foreach grade,$(GRADES),$(eval $(call top_sdc_rule,$(mode),$(grade)))))

$(TOP_VIEWS)/wagga_rif.lef $(TOP_VIEWS)/wagga_rif.v $(TOP_VIEWS)/wagga_rif.scan_chains: $(TOP_VIEWS)/wagga_rif_SS.lib
# Each SPEF comes with its corner's functional view. A pattern rule without
# a recipe would cancel the rule, so the targets are listed.
$(foreach corner,SS TT FF,$(TOP_VIEWS)/wagga_rif_$(corner).spef): $(TOP_VIEWS)/wagga_rif_%.spef: $(TOP_VIEWS)/wagga_rif_%.lib ;

# Chain order of all 20 chains, through the partitions' own order
$(TOP_VIEWS)/wagga_rif.chain_order: $(TOP_FINAL_ODB) $(PARTITION_VIEWS)/rif_port.chain_order flow/lib/chain_order.tcl
	$(call layout,flow/lib/chain_order.tcl,$(TOP_VIEWS)/chain_order.log,\
	  CHAIN_SOURCE=$(TOP_FINAL_ODB) CHAIN_PARTITION=$(PARTITION_VIEWS)/rif_port.chain_order CHAIN_ORDER=$@)

# Unload bits that the pattern generator must mask in every capture pattern
$(TOP_VIEWS)/wagga_rif.capture_mask: $(TOP_VIEWS)/wagga_rif.chain_order flow/wagga_rif/capture_mask.tcl
	tclsh flow/wagga_rif/capture_mask.tcl $< $@

TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,wagga_rif.lef wagga_rif.v wagga_rif.scan_chains wagga_rif.chain_order \
                    wagga_rif.capture_mask \
                    $(foreach mode,func shift capture,$(foreach grade,$(GRADES),wagga_rif_$(mode)_$(grade).sdc)) \
                    $(foreach corner,SS TT FF,wagga_rif_$(corner).lib wagga_rif_shift_$(corner).lib wagga_rif_capture_$(corner).lib wagga_rif_$(corner).spef))

.PHONY: wagga_rif-views
wagga_rif-views: $(TOP_VIEW_FILES)
