# ============================================================================
# before_clock.tcl : layout tool options of the clock stage
# ============================================================================

# Hold repair buffers only ends under the margin, and leaves alone the ends
# that meet it narrowly, which the tool would otherwise pad
set ::hold_repair_options {-hold_missed_only}
