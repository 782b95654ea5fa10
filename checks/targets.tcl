# ============================================================================
# targets.tcl : floorplan and scan targets the flow settings lack
# ============================================================================

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The floorplan sizes the core for the cells expected after the clock tree
# and repair, SRAMs included. The placed figure lies below the target until
# the tree and hold buffers are in, and each 5% of cell area moves it by
# under a point, so 3 points either side is allowed.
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
