# ============================================================================
# targets.tcl : floorplan, scan and clock targets the flow settings lack
# ============================================================================

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The floorplan sizes the core for the cells expected after the clock tree
# and repair, SRAMs included, so the final layout must land within half a
# point of the target. A placed layout still lacks the tree and the hold
# and routing repair (about 16% of cell area, under 3 points), so it may
# lie up to 3 points below.
set ::target(utilization_tolerance) 0.5
set ::target(placed_utilization_shortfall) 3.0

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

# The partitions' mean clock arrival may lie this far either side of the
# strip's, timed flat on the routed and extracted top at SS and FF. The
# specification derives the bound from the margin of the port budgets
# (section 7.6, clock distribution).
set ::target(clock_offset_ps)       10
