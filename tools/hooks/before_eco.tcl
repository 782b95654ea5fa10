# ============================================================================
# before_eco.tcl : layout tool options of the ECO stage
# ============================================================================

# Without this the tool pads ends that already meet the hold margin, which
# gave the top some 5,000 buffers on paths with slack in hand
set ::hold_repair_options {-hold_missed_only}
