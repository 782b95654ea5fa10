# ============================================================================
# block.mk : port partition stages
# ============================================================================

PORT_DIR  := $(BUILD)/rif_port
PORT_RTL  := $(shell python3 flow/lib/rtl_files.py rif_port rtl)
PORT_FUNC := constraints/rif_port_func.sdc
PORT_SDC  := $(PORT_FUNC) constraints/rif_port_shift.sdc constraints/rif_port_capture.sdc constraints/rif_port_all.sdc \
             constraints/rif_port_common.sdc $(GRADE_FILES)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# LVT is the first threshold, so it gives the flops and the clock buffers.
# Synthesis maps logic to RVT and LVT; SLVT comes only from the repair on
# global routes.
# DFFHQx4 has no scan twin and the falling-edge, reset and latch cells have
# no place in this design, so synthesis maps every register to DFFHQN.
PORT_LIBS_SS := $(foreach vt,L R SL,$(foreach group,$(LIB_GROUPS),$(KIT)/lib/$(group)_$(vt)_SS.lib)) \
                $(KIT_SRAM_LIB)
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
                 DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
PORT_NETLIST := $(PORT_DIR)/synth/rif_port.v

$(PORT_DIR)/synth.sum: FORCE
	$(call content_stamp,$(PORT_RTL) $(PORT_SDC) $(TOOLS_FILES),$(PORT_LIBS_SS) $(PORT_DONT_USE) $(SYNTH_EFFORT))

$(PORT_NETLIST): $(PORT_DIR)/synth.sum | $(PORT_LIBS_SS)
	$(call synthesize,rif_port,$(PORT_DIR)/synth,$(PORT_RTL),$(PORT_FUNC),$(PORT_LIBS_SS),$(PORT_DONT_USE))

.PHONY: rif_port-synth
rif_port-synth: $(PORT_NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own as
# .odb and .def. Its stamp holds the sums of the scripts and of that input.
PORT_FLOW_LIB := flow/lib/flow.tcl flow/lib/report.tcl flow/lib/scan.tcl flow/lib/clock.tcl flow/lib/eco.tcl
PORT_SETUP    := flow/rif_port/setup.tcl $(PORT_SDC) $(PORT_FLOW_LIB) $(TOOLS_FILES)
PORT_ENV      := FLOW_BLOCK=rif_port FLOW_KIT=$(KIT) FLOW_WORK=$(PORT_DIR) THREADS=$(THREADS)

$(PORT_DIR)/1_floorplan.sum: $(PORT_NETLIST) FORCE
	$(call content_stamp,$(PORT_NETLIST) flow/rif_port/floorplan.tcl $(PORT_SETUP))
$(PORT_DIR)/1_floorplan.odb: $(PORT_DIR)/1_floorplan.sum | kit
	$(call layout,flow/rif_port/floorplan.tcl,$(PORT_DIR)/1_floorplan.log,$(PORT_ENV) FLOW_NETLIST=$(PORT_NETLIST))

$(PORT_DIR)/2_pdn.sum: $(PORT_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(PORT_DIR)/1_floorplan.odb flow/rif_port/pdn.tcl $(PORT_SETUP))
$(PORT_DIR)/2_pdn.odb: $(PORT_DIR)/2_pdn.sum
	$(call layout,flow/rif_port/pdn.tcl,$(PORT_DIR)/2_pdn.log,$(PORT_ENV))

$(PORT_DIR)/3_place.sum: $(PORT_DIR)/2_pdn.odb FORCE
	$(call content_stamp,$(PORT_DIR)/2_pdn.odb flow/rif_port/place.tcl $(PORT_SETUP))
$(PORT_DIR)/3_place.odb: $(PORT_DIR)/3_place.sum
	$(call layout,flow/rif_port/place.tcl,$(PORT_DIR)/3_place.log,$(PORT_ENV))

$(PORT_DIR)/4_cts.sum: $(PORT_DIR)/3_place.odb FORCE
	$(call content_stamp,$(PORT_DIR)/3_place.odb flow/rif_port/clock.tcl $(PORT_SETUP))
$(PORT_DIR)/4_cts.odb: $(PORT_DIR)/4_cts.sum
	$(call layout,flow/rif_port/clock.tcl,$(PORT_DIR)/4_cts.log,$(PORT_ENV))

$(PORT_DIR)/5_route.sum: $(PORT_DIR)/4_cts.odb FORCE
	$(call content_stamp,$(PORT_DIR)/4_cts.odb flow/rif_port/route.tcl $(PORT_SETUP))
$(PORT_DIR)/5_route.odb: $(PORT_DIR)/5_route.sum
	$(call layout,flow/rif_port/route.tcl,$(PORT_DIR)/5_route.log,$(PORT_ENV))

# The ECO stage makes the last small changes on the routed database, with
# every routed cell locked and only the touched nets routed again
$(PORT_DIR)/6_eco.sum: $(PORT_DIR)/5_route.odb FORCE
	$(call content_stamp,$(PORT_DIR)/5_route.odb flow/rif_port/eco.tcl $(PORT_SETUP))
$(PORT_DIR)/6_eco.odb: $(PORT_DIR)/6_eco.sum
	$(call layout,flow/rif_port/eco.tcl,$(PORT_DIR)/6_eco.log,$(PORT_ENV))

.PHONY: rif_port-floorplan rif_port-pdn rif_port-place rif_port-cts rif_port-route rif_port-eco
rif_port-floorplan: $(PORT_DIR)/1_floorplan.odb
rif_port-pdn:       $(PORT_DIR)/2_pdn.odb
rif_port-place:     $(PORT_DIR)/3_place.odb
rif_port-cts:       $(PORT_DIR)/4_cts.odb
rif_port-route:     $(PORT_DIR)/5_route.odb
rif_port-eco:       $(PORT_DIR)/6_eco.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Both modes' constraints are read on the placed partition. A query that
# matches nothing, an unconstrained endpoint, an illegal cell or macro, or
# an unconnected supply fails the target.
PORT_CHECKED := $(PORT_DIR)/3_place.checked

$(PORT_CHECKED): $(PORT_DIR)/3_place.odb flow/rif_port/check.tcl flow/lib/checks.tcl $(PORT_SETUP)
	$(call layout,flow/rif_port/check.tcl,$(PORT_DIR)/check_func.log,$(PORT_ENV) FLOW_STAGE=3_place FLOW_MODE=func)
	$(call layout,flow/rif_port/check.tcl,$(PORT_DIR)/check_shift.log,$(PORT_ENV) FLOW_STAGE=3_place FLOW_MODE=shift)
	touch $@

.PHONY: rif_port-ci
rif_port-ci: $(PORT_CHECKED)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The placed netlist, chains stitched, against the RTL with scan_en low and
# the scan outputs taken off both sides
PORT_PLACED_NETLIST := $(PORT_DIR)/3_place.v

.PHONY: rif_port-equiv
rif_port-equiv: $(PORT_DIR)/3_place.odb
	$(call equivalence,rif_port,$(PORT_RTL),$(PORT_PLACED_NETLIST),$(PORT_DIR)/synth/stages,$(PORT_DIR)/equiv,core_clk scan_clk,scan_en=0,scan_out)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(PORT_DIR)/%.png: $(PORT_DIR)/%.odb flow/lib/picture.tcl
	$(call picture,$(PORT_DIR)/$*.def,$@,false)

.PHONY: rif_port-picture
rif_port-picture: $(PORT_DIR)/3_place.png $(PORT_DIR)/2_pdn.png

# ----------------------------------------------------------------------------
# Final stage
# ----------------------------------------------------------------------------
# Fill, the final database and DEF, the GDS merged with the kit's cells and
# a picture. The kit ships no layout of the SRAM, so its cell stays empty.
PORT_FINAL        := $(PORT_DIR)/final
PORT_FINAL_SOURCE ?= 6_eco
PORT_FINAL_ODB    := $(PORT_FINAL)/rif_port.odb
PORT_GDS          := $(PORT_FINAL)/rif_port.gds

$(PORT_FINAL)/rif_port.sum: $(PORT_DIR)/$(PORT_FINAL_SOURCE).odb FORCE
	$(call content_stamp,$(PORT_DIR)/$(PORT_FINAL_SOURCE).odb flow/rif_port/final.tcl $(PORT_SETUP),$(PORT_FINAL_SOURCE))
$(PORT_FINAL_ODB): $(PORT_FINAL)/rif_port.sum
	$(call layout,flow/rif_port/final.tcl,$(PORT_FINAL)/final.log,$(PORT_ENV) FLOW_SOURCE=$(PORT_FINAL_SOURCE))
$(PORT_FINAL)/rif_port.def: $(PORT_FINAL_ODB)

$(PORT_GDS): $(PORT_FINAL)/rif_port.def flow/lib/stream.py
	$(call stream,$<,$@,$(KIT_SRAM_LEF),fakeram_*)

# The final picture is drawn coarse enough to stand in the documents
$(PORT_FINAL)/rif_port.png: $(PORT_FINAL)/rif_port.def flow/lib/picture.tcl
	$(call picture,$<,$@,false,0.3)

.PHONY: rif_port-final
rif_port-final: $(PORT_FINAL_ODB) $(PORT_GDS) $(PORT_FINAL)/rif_port.png

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Utilization, thresholds, clock tree and port registers at SS and FF, with
# the worst slack of both modes
$(PORT_FINAL)/figures.txt: $(PORT_FINAL_ODB) flow/rif_port/figures.tcl $(PORT_SETUP)
	$(call layout,flow/rif_port/figures.tcl,$(PORT_FINAL)/figures_SS.log,\
	  $(PORT_ENV) FLOW_CORNER=SS FLOW_SOURCE=final/rif_port FIGURES_OUT=$(PORT_FINAL)/figures_SS.txt)
	$(call layout,flow/rif_port/figures.tcl,$(PORT_FINAL)/figures_FF.log,\
	  $(PORT_ENV) FLOW_CORNER=FF FLOW_SOURCE=final/rif_port FIGURES_OUT=$(PORT_FINAL)/figures_FF.txt)
	cat $(PORT_FINAL)/figures_SS.txt $(PORT_FINAL)/figures_FF.txt > $@.tmp && mv -f $@.tmp $@
	@cat $@

.PHONY: rif_port-figures
rif_port-figures: $(PORT_FINAL)/figures.txt

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Liberty of each mode and corner, each from a session of its own with one
# corner loaded, at the build's grade. The functional SS session also writes
# the abstract, the netlist and its chain order, and every functional
# session the SPEF of its corner when the source is routed. The view of all
# modes holds the arcs of core_clk and of scan_clk together, for a top that
# is timed in every mode by one view of each corner. The constraints of each
# mode and grade come from a session of their own with that grade's
# constraints.
PORT_VIEW_SOURCE ?= final/rif_port
PORT_VIEWS       := $(PORT_DIR)/views
PORT_VIEW_ODB    := $(PORT_DIR)/$(PORT_VIEW_SOURCE).odb
PORT_VIEW_ROUTED := $(if $(filter 3_place 4_cts,$(PORT_VIEW_SOURCE)),,yes)

define port_view_rule
$(PORT_VIEWS)/rif_port_$(if $(filter func,$(1)),,$(1)_)$(2).lib: $(PORT_VIEW_ODB) flow/rif_port/views.tcl $(PORT_SETUP)
	$$(call layout,flow/rif_port/views.tcl,$(PORT_VIEWS)/views_$(1)_$(2).log,\
	  $(PORT_ENV) FLOW_MODE=$(1) FLOW_CORNER=$(2) FLOW_SOURCE=$(PORT_VIEW_SOURCE))
endef
$(foreach mode,func shift capture all,$(foreach corner,SS TT FF,$(eval $(call port_view_rule,$(mode),$(corner)))))

define port_sdc_rule
$(PORT_VIEWS)/rif_port_$(1)_$(2).sdc: $(PORT_VIEW_ODB) flow/rif_port/views.tcl $(PORT_SETUP) constraints/grade_$(2).tcl
	$$(call layout,flow/rif_port/views.tcl,$(PORT_VIEWS)/views_sdc_$(1)_$(2).log,\
	  $(PORT_ENV) RIF_GRADE=$(2) FLOW_VIEW=sdc FLOW_MODE=$(1) FLOW_CORNER=SS FLOW_SOURCE=$(PORT_VIEW_SOURCE))
endef
$(foreach mode,func shift capture,$(foreach grade,$(GRADES),$(eval $(call port_sdc_rule,$(mode),$(grade)))))

$(PORT_VIEWS)/rif_port.lef $(PORT_VIEWS)/rif_port.v $(PORT_VIEWS)/rif_port.scan_chains: $(PORT_VIEWS)/rif_port_SS.lib
# Each SPEF comes with its corner's functional view. A pattern rule without
# a recipe would cancel the rule, so the targets are listed.
$(foreach corner,SS TT FF,$(PORT_VIEWS)/rif_port_$(corner).spef): $(PORT_VIEWS)/rif_port_%.spef: $(PORT_VIEWS)/rif_port_%.lib ;
# So does the mean clock latency behind the pin that the top's strip follows
$(foreach corner,SS TT FF,$(PORT_VIEWS)/rif_port_$(corner).clock): $(PORT_VIEWS)/rif_port_%.clock: $(PORT_VIEWS)/rif_port_%.lib ;

# Chain order with group, shift clock and lockup latches, traced afresh
$(PORT_VIEWS)/rif_port.chain_order: $(PORT_VIEW_ODB) flow/lib/chain_order.tcl
	$(call layout,flow/lib/chain_order.tcl,$(PORT_VIEWS)/chain_order.log,CHAIN_SOURCE=$(PORT_VIEW_ODB) CHAIN_ORDER=$@)

PORT_VIEW_FILES := $(addprefix $(PORT_VIEWS)/,rif_port.lef rif_port.v rif_port.scan_chains rif_port.chain_order \
                     $(foreach mode,func shift capture,$(foreach grade,$(GRADES),rif_port_$(mode)_$(grade).sdc)) \
                     $(foreach corner,SS TT FF,rif_port_$(corner).lib rif_port_$(corner).clock rif_port_shift_$(corner).lib rif_port_capture_$(corner).lib rif_port_all_$(corner).lib \
                       $(if $(PORT_VIEW_ROUTED),rif_port_$(corner).spef)))

.PHONY: rif_port-views
rif_port-views: $(PORT_VIEW_FILES)

# ----------------------------------------------------------------------------
# Stage slack
# ----------------------------------------------------------------------------
# The worst setup slack of each pipeline stage on a saved stage, for the run
# records (make rif_port-stages STAGES_FROM=3_place)
STAGES_FROM ?= 3_place

$(PORT_DIR)/$(STAGES_FROM).stages.txt: $(PORT_DIR)/$(STAGES_FROM).odb flow/rif_port/stages.tcl $(PORT_SETUP)
	$(call layout,flow/rif_port/stages.tcl,$(PORT_DIR)/$(STAGES_FROM).stages.log,$(PORT_ENV) FLOW_STAGE=$(STAGES_FROM) STAGES_OUT=$@)
	@cat $@

.PHONY: rif_port-stages
rif_port-stages: $(PORT_DIR)/$(STAGES_FROM).stages.txt
