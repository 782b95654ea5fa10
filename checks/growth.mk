# ============================================================================
# growth.mk : cells added after placement, by kind and place
# ============================================================================

include tools/growth.mk

BUILD          ?= build
GROWTH_DIR     := $(BUILD)/checks/growth
GROWTH_TOP     ?= $(BUILD)/wagga_rif
GROWTH_PORT    ?= $(BUILD)/rif_port
GROWTH_VIEWS   ?= $(GROWTH_PORT)/views
GROWTH_STAGES  := 3_place 4_cts 5_route 6_eco
GROWTH_CORNERS := FF SS

# Every stage database of a level, then its final one
growth_databases = $(foreach stage,$(GROWTH_STAGES),$(stage)=$(1)/$(stage).odb) final=$(1)/final/$(2).odb

# $(call growth_lists,LEVEL_DIR,LEVEL,PREFIX), one cell list per database
define growth_lists
for entry in $(call growth_databases,$(1),$(2)); do \
  stage=$${entry%%=*}; \
  $(call growth_session,GROWTH_STEP=cells GROWTH_DB=$${entry#*=} GROWTH_OUT=$(GROWTH_DIR)/$(3)_$$stage.cells,\
    $(GROWTH_DIR)/$(3)_$$stage.log); \
done
endef

growth_list_args = $(foreach stage,$(GROWTH_STAGES) final,$(stage)=$(GROWTH_DIR)/$(1)_$(stage).cells)

# $(call growth_paths,LEVEL_DIR,PREFIX,ENV), hold paths of the ECO database,
# one corner a session
define growth_paths
for corner in $(GROWTH_CORNERS); do \
  $(call growth_session,$(3) GROWTH_STEP=paths GROWTH_DB=$(1)/6_eco.odb \
    GROWTH_SPEF=$(1)/6_eco.spef GROWTH_CORNER=$$corner GROWTH_OUT=$(GROWTH_DIR)/$(2)_$$corner.paths,\
    $(GROWTH_DIR)/$(2)_$$corner.log); \
done
endef

growth_path_args = $(foreach corner,$(GROWTH_CORNERS),$(GROWTH_DIR)/$(1)_$(corner).paths)

# ----------------------------------------------------------------------------
# Top and partition
# ----------------------------------------------------------------------------
# Hold buffers of both levels are timed on the ECO database and its SPEF,
# with the flow's scenes, and the top with the partition views it was
# built on
GROWTH_TIMING_ENV = FLOW_BLOCK=wagga_rif FLOW_KIT=$(KIT) PARTITION_LEF=$(GROWTH_TOP)/rif_port.lef \
  PARTITION_LIB=$(GROWTH_VIEWS)/rif_port_SS.lib PARTITION_LIB_FAST=$(GROWTH_VIEWS)/rif_port_FF.lib
GROWTH_PORT_ENV   = FLOW_BLOCK=rif_port FLOW_KIT=$(KIT)

.PHONY: report-growth report-growth-negative
report-growth: | kit
	@rm -rf $(GROWTH_DIR) && mkdir -p $(GROWTH_DIR)
	@$(call growth_lists,$(GROWTH_TOP),wagga_rif,top)
	@$(call growth_session,GROWTH_STEP=cells GROWTH_DB=$(GROWTH_TOP)/2_pdn.odb GROWTH_OUT=$(GROWTH_DIR)/top_floorplan.cells,\
	  $(GROWTH_DIR)/top_floorplan.log)
	@$(call growth_paths,$(GROWTH_TOP),top,$(GROWTH_TIMING_ENV))
	GROWTH_STEP=table GROWTH_LISTS='$(call growth_list_args,top)' GROWTH_FLOORPLAN=$(GROWTH_DIR)/top_floorplan.cells \
	  GROWTH_PATHS='$(call growth_path_args,top)' \
	  GROWTH_OUT=$(GROWTH_DIR)/wagga_rif.txt tclsh checks/figures/growth.tcl
	@$(call growth_lists,$(GROWTH_PORT),rif_port,port)
	@$(call growth_paths,$(GROWTH_PORT),port,$(GROWTH_PORT_ENV))
	GROWTH_STEP=table GROWTH_LISTS='$(call growth_list_args,port)' \
	  GROWTH_PATHS='$(call growth_path_args,port)' \
	  GROWTH_OUT=$(GROWTH_DIR)/rif_port.txt tclsh checks/figures/growth.tcl

# ----------------------------------------------------------------------------
# Negative case
# ----------------------------------------------------------------------------
# A cell list with one cut line must stop the table
report-growth-negative:
	@rm -rf $(GROWTH_DIR)/negative && mkdir -p $(GROWTH_DIR)/negative
	sed '100s/ [^ ]*$$//' $(GROWTH_DIR)/port_6_eco.cells > $(GROWTH_DIR)/negative/cut.cells
	! GROWTH_STEP=table GROWTH_LISTS='3_place=$(GROWTH_DIR)/port_3_place.cells 6_eco=$(GROWTH_DIR)/negative/cut.cells' \
	  GROWTH_OUT=$(GROWTH_DIR)/negative/table.txt tclsh checks/figures/growth.tcl > $(GROWTH_DIR)/negative/table.log 2>&1
	$(call expect_failure,$(GROWTH_DIR)/negative/table.log,tests/cases/growth_cut_list.expect)
