# ============================================================================
# wagga_rif.mk : synthesis command of the top level
# ============================================================================

TOP_TOOLS_FILES := tools/wagga_rif.mk tools/wagga_rif_synth.tcl

# $(call synthesize_top,OUT_DIR,RTL,SDC,LIBS,LEFS,DONT_USE)
# The partition's Liberty view is the last of LIBS, so that the cells'
# units hold for the session.
define synthesize_top
	@mkdir -p $(1)
	SYNTH_OUT='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' \
	SYNTH_LEFS='$(5)' SYNTH_DONT_USE='$(6)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_EXE) --run-record $(1)/synth.record.json tools/wagga_rif_synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(1)/synth.log || true
endef
