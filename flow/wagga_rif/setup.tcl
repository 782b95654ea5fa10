# ============================================================================
# setup.tcl : top level settings by stage
# ============================================================================

source flow/lib/flow.tcl

# ----------------------------------------------------------------------------
# Views and corners
# ----------------------------------------------------------------------------
set ::vts             {R L}
set ::macro_views     {}
set ::setup_corner    SS
set ::hold_corner     FF
set ::func_sdc        constraints/wagga_rif_func.sdc
set ::shift_sdc       constraints/wagga_rif_shift.sdc
set ::partition_lef   $::env(PARTITION_LEF)
set ::partition_lib   $::env(PARTITION_LIB)
set ::partition_fast  [expr {[info exists ::env(PARTITION_LIB_FAST)] ? $::env(PARTITION_LIB_FAST) : ""}]
set ::partition_cell  rif_port

# Clock wires are estimated on M5, where the tree is routed
set ::clock_rc_layer  M5

set ::dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set ::site            asap7sc7p5t
set ::ports           8

# Partition origins sit on 0.432 um, a multiple of both the site width and
# the M5 pitch, so that every copy's pins fall on the top's tracks.
set ::partition_grid  0.432
set ::channel         6.0
set ::channel_max     12.0
set ::side_gap        6.0
set ::core_margin     1.08

# Rows from south to north: the port buffer band, a halo, the partitions,
# a halo and the strip.
set ::band_rows       19
set ::halo_rows       4
set ::strip_rows      74

# The top rows of the strip stay outside every region, for the output port
# buffers and the clock tree.
set ::strip_free_rows 4

set ::tap_master      TAPCELL_ASAP7_75t_R
set ::tap_distance    25
set ::row_min_width   14.0

# Strip units in order from west to east. Each gets a region of the strip in
# proportion to its cell area.
set ::ring_units      {u_ring_node u_update_ring u_ring_reset_cross u_ring_reset_sync}
set ::centre_units    {u_update_core u_core_access u_core_reset_cross u_core_reset_sync}
set ::slice_unit      u_slice

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set ::pin_hor_layers  {M4 M6}
set ::pin_ver_layers  {M5}
set ::pin_spacing     2
set ::centre_pins     {core_clk rst_core_n}
set ::centre_pin_span 6.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set ::rail_width      0.018
set ::m7_width        0.544
set ::m7_pitch        5.4
set ::m7_offset       1.35
set ::mesh_width      1.6
set ::mesh_pitch      10.0

# Bumps of each rail stand on a 50 um pitch, VSS offset by half a pitch in
# both directions, and the array is centred on the die. A pad is taken to
# be 16 um square and is fed into the M9 straps below it at five points on
# each strap.
set ::bump_pitch      50.0
set ::pad_size        16.0
set ::pad_points      5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set ::signal_layers   M2-M7
set ::clock_layers    M4-M7
set ::place_density   0.60
set ::port_buffer     BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set ::clock_buffers      {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set ::clock_root_buffer  BUFx12f_ASAP7_75t_R
set ::clock_max_skew     30
set ::cts_setup_margin   10
set ::cts_hold_margin    5
set ::hold_cells         {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# The partition instances, west to east in port order
proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_cell} {
      regexp {(\d+)} [$inst getName] -> port
      lappend found [list $port $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc load_views {} {
  read_kit_lefs
  read_lef $::partition_lef
}

proc load_libs {} {
  read_kit_libs $::setup_corner
  read_liberty $::partition_lib
}
