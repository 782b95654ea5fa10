# ============================================================================
# block.mk : port partition stages
# ============================================================================

PORT_DIR  := $(BUILD)/rif_port
PORT_RTL  := $(shell python3 flow/lib/rtl_files.py rif_port rtl)
PORT_FUNC := constraints/rif_port_func.sdc
PORT_SDC  := $(PORT_FUNC) constraints/rif_port_shift.sdc constraints/rif_port_common.sdc

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# LVT is the first threshold, so it gives the flops and the clock buffers.
# DFFHQx4 has no scan twin and the falling-edge, reset and latch cells have
# no place in this design, so synthesis maps every register to DFFHQN.
PORT_LIBS_SS := $(foreach vt,L R SL,$(foreach group,$(LIB_GROUPS),$(KIT)/lib/$(group)_$(vt)_SS.lib)) \
                $(KIT_SRAM_LIB)
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
                 DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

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
PORT_FLOW_LIB := flow/lib/flow.tcl flow/lib/report.tcl flow/lib/scan.tcl flow/lib/clock.tcl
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

.PHONY: rif_port-floorplan rif_port-pdn rif_port-place rif_port-cts rif_port-route
rif_port-floorplan: $(PORT_DIR)/1_floorplan.odb
rif_port-pdn:       $(PORT_DIR)/2_pdn.odb
rif_port-place:     $(PORT_DIR)/3_place.odb
rif_port-cts:       $(PORT_DIR)/4_cts.odb
rif_port-route:     $(PORT_DIR)/5_route.odb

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
# Views
# ----------------------------------------------------------------------------
# The abstract and one timing view a corner, each from a session of its own,
# from the routed partition on extracted wires
PORT_VIEW_SOURCE ?= 5_route
PORT_VIEWS       := $(PORT_DIR)/views

$(PORT_VIEWS)/rif_port_%.lib: $(PORT_DIR)/$(PORT_VIEW_SOURCE).odb flow/rif_port/views.tcl $(PORT_SETUP)
	$(call layout,flow/rif_port/views.tcl,$(PORT_VIEWS)/views_$*.log,$(PORT_ENV) FLOW_CORNER=$* FLOW_SOURCE=$(PORT_VIEW_SOURCE))

$(PORT_VIEWS)/rif_port.lef: $(PORT_VIEWS)/rif_port_SS.lib

.PHONY: rif_port-views
rif_port-views: $(PORT_VIEWS)/rif_port.lef $(foreach corner,SS TT FF,$(PORT_VIEWS)/rif_port_$(corner).lib)
