# ============================================================================
# grade_1000.tcl : core clock at 1 GHz, the specification's grade
# ============================================================================
# Times are in ps. The top's budgets are the specification's (section 7.9);
# the partition's are derived from the top's (section 7.9).

set ::core_period 1000

# ----------------------------------------------------------------------------
# Top ports, counted from the strip's mean clock arrival
# ----------------------------------------------------------------------------
set ::top_header_in   350
set ::top_header_out  300
set ::top_result_out  450
set ::top_result_in   450

# ----------------------------------------------------------------------------
# Partition pins, counted from the partition's mean clock arrival
# ----------------------------------------------------------------------------
set ::port_header_in  420
set ::port_header_out 360
set ::port_result_out 520
set ::port_result_in  520
set ::port_strip_in   450
set ::port_strip_out  450
set ::port_reset_in   200
set ::port_scan       450
