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
# Rails on M1 and M2 follow the rows. Straps on M5 and M6 run over the whole
# partition, SRAMs included, and the M6 straps are the supply pins that the
# top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $::rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $::rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $::m5_width -spacing $::m5_spacing \
  -pitch $::m5_pitch -offset $::m5_offset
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
