# ============================================================================
# setup.tcl : port partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Views and corners
# ----------------------------------------------------------------------------
set ::vts          {L R SL}
set ::macro_views  {fakeram_256x128}
set ::setup_corner SS
set ::hold_corner  FF
set ::func_sdc     constraints/rif_port_func.sdc
set ::shift_sdc    constraints/rif_port_shift.sdc
set ::capture_sdc  constraints/rif_port_capture.sdc
set ::all_sdc      constraints/rif_port_all.sdc

# Clock wires are estimated on M5, where the tree is routed
set ::clock_rc_layer M5

# Flops, latches and clock gates stay on the first threshold (LVT), so that
# repair keeps them on the Vt that the clock tree is built for. The DC clock
# gates take about 80 ps of enable setup at SS against 45 ps for ICGx2 to
# ICGx5, which the ready inputs' gate of the outcome queue cannot spare at
# 1.2 GHz (build b15: -19.1 ps at sign-off behind an ICGx8DC).
set ::sequential_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
                SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
                ICG*_ASAP7_75t_SL ICGx*DC_ASAP7_75t_*}

# Logic takes RVT and LVT until routing. The repair on global routes may
# then also take SLVT, on the paths that LVT could not close (threshold
# order RVT, LVT, SLVT; specification, section 10.3).
set ::slvt_cells {*_ASAP7_75t_SL}
set ::dont_use [concat $::sequential_dont_use $::slvt_cells]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set ::sram_master    fakeram_256x128
set ::site           asap7sc7p5t
set ::utilization    0.54

# Final cells and taps over the scan netlist's cell area, as measured once
# hold repair moved to the input ports on extracted wires (2,390 over 2,131
# um2, port-hold-02). The tree, hold repair at the fast corner and routing
# repair make up the growth.
set ::cell_growth    1.12

# The outline of release 1.2 (14,833 um2 of core), which the 1.2 GHz grade
# keeps, so that the top's die, channels and pins stay
set ::core_width     77.814

# Rows above and below the SRAM columns: input and hash stages south, the
# outcome queue and output registers north
set ::band_height    22.0

# A row piece beside a macro needs 14 um to hold a tap, so the channel
# between the SRAM columns is kept to that plus the halo on each side and
# two sites on each side that the row ends lose to the site grid.
set ::macro_halo_x   1.08
set ::macro_halo_y   0.54
set ::channel_min    [expr {14.0 + 2 * $::macro_halo_x + 4 * 0.054}]

# The stacked SRAMs stand apart by ten M4 pitches. Abutted, the read data
# pin at the top of the lower SRAM lay against the upper SRAM's obstruction
# and kept an M4 spacing fault after routing.
set ::sram_gap       0.48

# Share of the rows above and below the SRAM columns that lies south
set ::south_share    0.33

# Both levels use one tap master, the regular-Vt one, since about two thirds
# of the partition's cells and nine tenths of the top's are regular Vt
set ::tap_master     TAPCELL_ASAP7_75t_R
set ::tap_distance   25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set ::south_pins     {hdr_valid hdr_data* hdr_ready}
set ::pin_hor_layers {M4}
set ::pin_ver_layers {M3 M5}
set ::pin_spacing    2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set ::rail_width     0.018
set ::m5_width       0.12
set ::m5_spacing     0.072
set ::m5_pitch       5.4
set ::m5_offset      0.9
set ::m5_track       0.048
set ::m5_channel_inset 0.5
set ::m6_width       0.288
set ::m6_spacing     0.096
set ::m6_pitch       5.4
set ::m6_offset      0.513

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set ::scan_chains    4
set ::scan_enable    scan_en
set ::scan_in        scan_in
set ::scan_out       scan_out
set ::scan_clock     scan_clk
set ::lockup_master  DLLx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set ::min_layer      M1
set ::signal_layers  M2-M6
set ::clock_layers   M2-M6
set ::place_density  0.62
set ::place_pad      1
set ::place_setup_margin 10
set ::port_buffer    BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set ::clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::clock_root_buffer  BUFx12f_ASAP7_75t_L
set ::clock_max_skew     30

# The SRAMs are clocked about 50 ps ahead of the registers, which covers
# their 50 ps input hold without long buffer chains and gives the read
# stage the same time
set ::sram_clock_advance 50
set ::sram_clock_buffer  BUFx6f_ASAP7_75t_L
set ::sram_buffer_delay  25
set ::clock_wire_delay   0.3

# Slew at an SRAM clock buffer's input above which the ECO stage gives the
# feed a repeater, 20 ps inside the kit's 320 ps limit
set ::sram_feed_slew     300

set ::cts_setup_margin   10
set ::cts_hold_margin    5

# Hold is repaired once more on extracted wires, 8 ps above zero, because
# flat timing at the top reads hold inside the partition 4 to 6 ps worse
# than the partition's own run
set ::eco_hold_margin    8
set ::hold_repair_options {}

# Port registers need up to 75 ps of hold at SS, because their input budgets
# start at 0 ps from the mean clock arrival and the 5% derates part the
# early and late trees by 10% of the insertion delay. The delay cells, which
# the general rule bars with the other xp cells, take a quarter of the
# buffers that plain buffers need for that.
set ::hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::plain_buffers      {BUFx*_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set ::route_adjustment   0.25
# Sign-off read the ready inputs' path 4 ps worse than the routed flow, and
# hold repair in the ECO stage takes some setup slack, so the repair on
# global routes keeps 15 ps in hand
set ::route_setup_margin 15
# Fill of every threshold, since a gap takes the implant of its neighbours
set ::fill_cells         {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                          DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
