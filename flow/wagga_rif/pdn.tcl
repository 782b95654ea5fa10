# ============================================================================
# pdn.tcl : top power grid, partition straps and bump feed points
# ============================================================================

source flow/wagga_rif/setup.tcl

load_stage 1_floorplan

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_ux  [microns [$die xMax]]
set die_uy  [microns [$die yMax]]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# Bump sites lie on a half-pitch lattice centred on the die; VDD takes the
# even sites and VSS the odd ones in both directions.
set lattice [expr {$::bump_pitch / 2}]
set sites_x [expr {int(floor(($die_ux - $::pad_size) / $lattice)) + 1}]
set sites_y [expr {int(floor(($die_uy - $::pad_size) / $lattice)) + 1}]
set bump_x0 [expr {($die_ux - ($sites_x - 1) * $lattice) / 2}]
set bump_y0 [expr {($die_uy - ($sites_y - 1) * $lattice) / 2}]

set bumps(VDD) {}
set bumps(VSS) {}
for {set i 0} {$i < $sites_x} {incr i} {
  for {set j 0} {$j < $sites_y} {incr j} {
    if {$i % 2 != $j % 2} continue
    set net [expr {$i % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps($net) [list [expr {$bump_x0 + $i * $lattice}] [expr {$bump_y0 + $j * $lattice}]]
  }
}

# The mesh straps of each rail stand half a mesh pitch either side of that
# rail's bump columns and rows, so that every pad covers two of them. The
# grid's offset places the centre of its first VDD strap.
proc mesh_offset {bump_origin grid_origin} {
  set first [expr {$bump_origin - $::mesh_pitch / 2}]
  set first [expr {$first + $::mesh_pitch * ceil(($grid_origin + $::mesh_width / 2 - $first) / $::mesh_pitch)}]
  return [expr {$first - $grid_origin}]
}

set mesh_spacing [expr {$::mesh_pitch / 2 - $::mesh_width}]
set m8_offset    [mesh_offset $bump_y0 $core_ly]
set m9_offset    [mesh_offset $bump_x0 $core_lx]
set m7_spacing   [expr {$::m7_pitch / 2 - $::m7_width}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rows and mesh
# ----------------------------------------------------------------------------
# The rails of the band and the strip rise straight to the M7 straps. M7
# crosses the whole die, so it also lands on the partitions' M6 straps.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width $::rail_width -pitch [expr {2 * 0.27}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $::rail_width -pitch [expr {2 * 0.27}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $::m7_width -spacing $m7_spacing \
  -pitch $::m7_pitch -offset $::m7_offset -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $::mesh_width -spacing $mesh_spacing \
  -pitch $::mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $::mesh_width -spacing $mesh_spacing \
  -pitch $::mesh_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}

# The stacks from the rails up to M7 get default V6 arrays, whose cuts stand
# 34 nm apart where the deck asks for 45
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# Default via arrays between M8 and M9 break the deck's cut spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Default V6 arrays stand 34 nm apart where the deck asks for 45
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $::partition_cell
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Each bump feeds every M9 strap of its rail under its pad, at points spread
# over the pad's height. They are written as the supply sources of sign-off.
proc m9_straps {net_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend boxes [list [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]]
    }
  }
  return $boxes
}

set half [expr {$::pad_size / 2}]
set step [expr {$::pad_size / $::pad_points}]
set toml [open [stage_path power_sources toml] w]
puts $toml "# Generated by flow/wagga_rif/pdn.tcl and copied here by make wagga_rif-power-sources"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set points {}
  set straps [m9_straps $net]
  foreach bump $bumps($net) {
    lassign $bump bx by
    set fed 0
    foreach box $straps {
      lassign $box xl yl xh yh
      set x [expr {($xl + $xh) / 2}]
      if {$x < $bx - $half || $x > $bx + $half} continue
      for {set k 0} {$k < $::pad_points} {incr k} {
        set y [expr {$by - $half + ($k + 0.5) * $step}]
        if {$y < $yl || $y > $yh} continue
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
        incr fed
      }
    }
    if {$fed == 0} {
      error "pdn: the $net bump at $bx $by lies over no M9 strap of its rail"
    }
  }
  puts $toml "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts [format "pdn: %s %d bumps, %d feed points" $net [llength $bumps($net)] [llength $points]]
}
close $toml
puts [format "pdn: bump lattice origin %.3f %.3f, %d x %d sites, pad %.1f um" \
  $bump_x0 $bump_y0 $sites_x $sites_y $::pad_size]

flow_hook pdn_end
save_stage 2_pdn
