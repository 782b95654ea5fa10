# ============================================================================
# targets.tcl : floorplan and scan targets the flow settings lack
# ============================================================================

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The floorplan sizes the core to exactly the target utilization of the scan
# netlist, rounded up to a whole row (under 0.1 point). Placement repair then
# adds buffers, and 5% more cell area moves the figure by 2.7 points, so the
# placed figure may lie 3 points either side of the target.
set ::target(utilization_tolerance) 3.0

# Rows beside a macro narrower than this hold no tap
set ::target(row_min_width)         14.0

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
set ::target(die_aspect)            3.0
set ::target(die_aspect_tolerance)  0.3
set ::target(top_scan_chains)       4
set ::target(ports_per_scan_group)  2
set ::target(top_power_layers)      {M8 M9}
