# ============================================================================
# limits.tcl : limits of the level figures
# ============================================================================

set limit(slvt_pct)            35.0
set limit(utilization_pct)     54.0
set limit(channel_um)          12.0

# Port registers are held to the mean arrival of their clock as sign-off
# holds each level's own, 5% of the period but never under 30 ps
set limit(port_skew_share)     0.05
set limit(port_skew_least_ps)  30.0

# Cells that take no part in the SLVT count
set limit(physical_cells)      {FILLER* DECAP* TAPCELL*}
