# ============================================================================
# block.mk : top level stages
# ============================================================================

include tools/wagga_rif.mk

TOP_DIR   := $(BUILD)/wagga_rif
TOP_RTL   := $(shell python3 flow/lib/rtl_files.py wagga_rif rtl)
TOP_FUNC  := constraints/wagga_rif_func.sdc
TOP_SDC   := $(TOP_FUNC) constraints/wagga_rif_shift.sdc constraints/wagga_rif_common.sdc

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The abstract and the slow-corner timing view of the hardened partition
PARTITION_LEF      ?= $(BUILD)/rif_port/views/rif_port.lef
PARTITION_LIB      ?= $(BUILD)/rif_port/views/rif_port_SS.lib
PARTITION_LIB_FAST ?= $(BUILD)/rif_port/views/rif_port_FF.lib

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

$(TOP_DIR)/synth.sum: $(PARTITION_LEF) $(PARTITION_LIB) FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_TOOLS_FILES) $(PARTITION_LIB) $(PARTITION_LEF) flow/wagga_rif/block.mk)

$(TOP_NETLIST): $(TOP_DIR)/synth.sum | $(TOP_LIBS_SS) $(TOP_LEFS)
	$(call synthesize_top,$(TOP_DIR)/synth,$(TOP_RTL),$(TOP_FUNC),$(TOP_LIBS_SS) $(PARTITION_LIB),$(TOP_LEFS) $(PARTITION_LEF),$(TOP_DONT_USE))

.PHONY: wagga_rif-synth
wagga_rif-synth: $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own as
# .odb and .def. Its stamp holds the sums of the scripts and of that input.
TOP_SETUP := flow/wagga_rif/setup.tcl flow/lib/flow.tcl flow/lib/report.tcl $(TOP_SDC) $(TOP_TOOLS_FILES) \
             $(PARTITION_LEF) $(PARTITION_LIB)
TOP_ENV   := FLOW_BLOCK=wagga_rif FLOW_KIT=$(KIT) FLOW_WORK=$(TOP_DIR) THREADS=$(THREADS) \
             PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) \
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

$(TOP_DIR)/4_cts.sum: $(TOP_DIR)/3_place.odb $(PARTITION_LIB_FAST) FORCE
	$(call content_stamp,$(TOP_DIR)/3_place.odb $(PARTITION_LIB_FAST) flow/wagga_rif/clock.tcl flow/lib/clock.tcl $(TOP_SETUP))
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.sum
	$(call layout,flow/wagga_rif/clock.tcl,$(TOP_DIR)/4_cts.log,$(TOP_ENV))

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/wagga_rif/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_KIT=$(KIT) FLOW_WORK=$(TOP_DIR) PARTITION_LEF=$(PARTITION_LEF) \
	  openroad -no_splash -exit flow/wagga_rif/image.tcl > $(TOP_DIR)/image.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/image.log; exit 1; }

.PHONY: wagga_rif-floorplan wagga_rif-pdn wagga_rif-place wagga_rif-clock wagga_rif-image clean-wagga_rif
wagga_rif-floorplan: $(TOP_DIR)/1_floorplan.odb
wagga_rif-pdn:       $(TOP_DIR)/2_pdn.odb
wagga_rif-place:     $(TOP_DIR)/3_place.odb
wagga_rif-clock:     $(TOP_DIR)/4_cts.odb
wagga_rif-image:     $(TOP_DIR)/3_place.png

clean-wagga_rif:
	rm -rf $(TOP_DIR)/synth $(TOP_DIR)/*.sum $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.log
