# ============================================================================
# floorplan.tcl : port partition outline, SRAMs, taps, pins, scan swap
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

load_netlist $::env(FLOW_NETLIST)
set_dont_use $::dont_use
read_sdc $::func_sdc
flow_hook after_read

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
# The cells counted are those of the scan netlist, so each flop counts at
# the area of its scan twin.
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} {
  error "floorplan: expected 4 SRAMs, found [llength $srams]"
}

set sram       [$db findMaster $::sram_master]
set sram_w     [expr {double([$sram getWidth]) / $dbu}]
set sram_h     [expr {double([$sram getHeight]) / $dbu}]
set macro_area [expr {4 * $sram_w * $sram_h}]

foreach lib [$db getLibs] {
  set site_master [$lib findSite $::site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_w [expr {double([$site_master getWidth]) / $dbu}]
set row_h  [expr {double([$site_master getHeight]) / $dbu}]

# Utilization counts the SRAMs with the cells, as the sign-off placement
# figure does, and is met by the cells expected after the clock tree and
# repair. The two SRAM columns and the bands above and below them set the
# height, and the width follows from the area.
set core_h [expr {ceil((2 * $sram_h + $::sram_gap + $::band_height) / $row_h) * $row_h}]
set core_a [expr {($macro_area + $cell_area * $::cell_growth) / $::utilization}]
set core_w [expr {ceil($core_a / $core_h / $site_w) * $site_w}]
set least_w [expr {2 * $sram_w + $::channel_min}]
if {$core_w < $least_w} {
  set core_w [expr {ceil($least_w / $site_w) * $site_w}]
}
# The outline is locked from release 1.2 on, and the derived width is only
# reported beside it
if {[info exists ::core_width]} {
  puts [format "floorplan: derived width %.3f um, locked width %.3f um" $core_w $::core_width]
  set core_w $::core_width
}
set core_w [format %.3f $core_w]
set core_h [format %.3f $core_h]

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %s x %s um, utilization %.1f%% now, %.1f%% expected" \
  $cell_area $macro_area $core_w $core_h \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_w * $core_h)}] \
  [expr {100.0 * ($macro_area + $cell_area * $::cell_growth) / ($core_w * $core_h)}]]

initialize_floorplan -site $::site -die_area "0 0 $core_w $core_h" -core_area "0 0 $core_w $core_h"
source $::kit/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Ways 0 and 2 stand in the west column, ways 1 and 3 in the east column,
# flush with the partition edge and with their pins facing the channel.
# Each is flipped so that address and clock pins lie at its south end and
# read data at its north end: MX in the east column, R180 in the west.
set band_h  [expr {$core_h - 2 * $sram_h - $::sram_gap}]
set south_h [expr {$band_h * $::south_share}]

# A flipped SRAM's pins sit on M4 tracks when its bottom edge lies 24 nm
# past a multiple of the M4 pitch. The nearest row edge that does is taken.
proc sram_y {target row_h} {
  set pitch 0.048
  set best ""
  for {set row [expr {int($target / $row_h) - 10}]} {$row < int($target / $row_h) + 10} {incr row} {
    set y [expr {$row * $row_h}]
    set residue [expr {fmod($y + 1e-6, $pitch)}]
    if {abs($residue - 0.024) < 0.002 && ($best eq "" || abs($y - $target) < abs($best - $target))} {
      set best $y
    }
  }
  return [format %.3f $best]
}

set lower_y [sram_y $south_h $row_h]
set upper_y [format %.3f [expr {$lower_y + $sram_h + $::sram_gap}]]
set east_x  [format %.3f [expr {$core_w - $sram_w}]]

foreach inst $srams {x y orient} [list \
    0.0     $lower_y R180 \
    $east_x $lower_y MX \
    0.0     $upper_y R180 \
    $east_x $upper_y MX] {
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $x $y $orient"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell \
  -tapcell_master $::tap_master \
  -endcap_master  $::tap_master \
  -distance       $::tap_distance \
  -halo_width_x   $::macro_halo_x \
  -halo_width_y   $::macro_halo_y \
  -row_min_width  14

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Headers enter on the south edge. The streams out, the top strip's ports,
# clocks and test pins all face the strip on the north edge.
set south {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side north
  foreach pattern $::south_pins {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  lappend $side $name
}
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*

place_pins \
  -hor_layers   $::pin_hor_layers \
  -ver_layers   $::pin_ver_layers \
  -min_distance $::pin_spacing -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
scan_swap

report_floorplan_figures 1_floorplan
save_stage 1_floorplan
