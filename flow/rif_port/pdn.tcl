# ============================================================================
# pdn.tcl : port partition power grid
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl

load_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The channel's rows begin at the west SRAMs' halo and are fed through their
# M2 rails from the nearest M5 strap. The first strap pair of the channel is
# put just inside the halo, because the rows' west ends, where the SRAM clock
# buffers sit, were the worst point of the supply drop with the straps
# 4.7 um away. The shift keeps the straps on the M5 track grid.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set west_edge 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == 0} {
    set west_edge [expr {max($west_edge, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
set channel_strap [expr {$west_edge + $::macro_halo_x + $::m5_channel_inset}]
set shift [expr {floor(fmod($channel_strap - $::m5_offset, $::m5_pitch) / $::m5_track) * $::m5_track}]
set m5_offset [format %.3f [expr {$::m5_offset + $shift}]]
puts "flow: M5 straps from $m5_offset um, first channel strap at [format %.3f [expr {$channel_strap}]] um"

# Rails on M1 and M2 follow the rows. Straps on M5 and M6 run over the whole
# partition, SRAMs included, and the M6 straps are the supply pins that the
# top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $::rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $::rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $::m5_width -spacing $::m5_spacing \
  -pitch $::m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $::m6_width -spacing $::m6_spacing \
  -pitch $::m6_pitch -offset $::m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supply stripes on M4 are joined from the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::sram_master \
  -halo "$::macro_halo_x $::macro_halo_y $::macro_halo_x $::macro_halo_y"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

report_floorplan_figures 2_pdn
save_stage 2_pdn
