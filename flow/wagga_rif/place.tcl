# ============================================================================
# place.tcl : port buffers, placement, scan stitching and repair
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/wagga_rif/scan.tcl
source flow/lib/report.tcl

load_stage 2_pdn
read_liberty $::partition_lib
read_mode_sdc $::func_sdc
set_routing_layers -signal $::signal_layers -clock $::clock_layers

set block [ord::get_db_block]

# The regions hold each unit to its part of the strip in global placement.
# They are then released, since repair buffers join no group and the
# legalizer would push them out of every region into the few free rows.
proc release_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -buffer_cell $::port_buffer

# The case analysis of functional mode keeps the port buffer off these,
# though they switch in shift mode
foreach port [get_ports {test_mode scan_en scan_in[*]}] {
  set name [get_name $port]
  set net  [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set base [string map {[ _ ] {}} $name]
  insert_buffer -buffer_cell $::port_buffer -net [get_nets [$net getName]] \
    -buffer_name ${base}_buffer -net_name ${base}_buffered
}

# A buffer of a port beside the strip joins the region next to its pin, so
# that global placement keeps it in the strip and not in the south band.
proc join_port_buffers {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set regions {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend regions [list [$box xMin] [$box xMax] [$box yMin] [lindex [$region getGroups] 0]]
  }
  set joined 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1)}]
    foreach entry $regions {
      lassign $entry x0 x1 y0 group
      if {[$pin yMin] < $y0 || $x < $x0 || $x >= $x1} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
          $group addInst $inst
          incr joined
        }
      }
      break
    }
  }
  puts "place: $joined port buffers joined the strip regions"
}

join_port_buffers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::place_density
release_regions

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
top_scan_stitch [stage_path scan_chains txt]
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# scan_en gets its buffer tree to 10,000 loads here
estimate_parasitics -placement
repair_design_with_test_inputs
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Utilization of the rows south of the partitions (band) and north of them
# (strip), taps included
proc area_um2 {width height} {
  return [expr {[microns $width] * [microns $height]}]
}

proc row_figures {} {
  set block [ord::get_db_block]
  set part_bottom [[$block getCoreArea] yMax]
  foreach inst [partitions] {
    set part_bottom [expr {min($part_bottom, [[$inst getBBox] yMin])}]
  }
  array set row_area  {band 0.0 strip 0.0}
  array set cell_area {band 0.0 strip 0.0}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set side [expr {[$box yMin] < $part_bottom ? "band" : "strip"}]
    set row_area($side) [expr {$row_area($side) + [area_um2 [$box dx] [$box dy]]}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set side [expr {[[$inst getBBox] yMin] < $part_bottom ? "band" : "strip"}]
    set cell_area($side) [expr {$cell_area($side) + [area_um2 [$master getWidth] [$master getHeight]]}]
  }
  set die [$block getDieArea]
  dict create \
    die_width_um  [format %.3f [microns [$die dx]]] \
    die_height_um [format %.3f [microns [$die dy]]] \
    band_pct      [format %.1f [expr {100 * $cell_area(band) / $row_area(band)}]] \
    strip_pct     [format %.1f [expr {100 * $cell_area(strip) / $row_area(strip)}]]
}

report_stage_timing 3_place
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 1 \
  > [stage_path 3_place inputs.rpt]
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 \
  > [stage_path 3_place outputs.rpt]
write_figures 3_place [dict merge [cell_figures] [timing_figures] [row_figures]]

flow_hook place_end
save_stage 3_place
save_netlist 3_place
