# ============================================================================
# floorplan.tcl : top die, partitions, strip regions, pins, scan swap
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/wagga_rif/scan.tcl

load_views
load_libs
read_verilog $::env(TOP_NETLIST)
link_design $::block
set_kit_rc
read_mode_sdc $::func_sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die follows from the partition's own size: eight copies in one row,
# the south band and the north strip.
set block       [ord::get_db_block]
set partitions  [partitions]
set master      [[lindex $partitions 0] getMaster]
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $::site]
  if {$row_site ne "NULL"} break
}
set row_height  [microns [$row_site getHeight]]
set site_width  [microns [$row_site getWidth]]

set part_width  [microns [$master getWidth]]
set part_height [microns [$master getHeight]]
set part_rows   [expr {int(ceil($part_height / $row_height - 1e-9))}]
set pitch       [snap_up [expr {$part_width + $::channel}] $::partition_grid]
set channel     [expr {$pitch - $part_width}]
if {$channel > $::channel_max} {
  error "floorplan: a channel of $channel um is wider than $::channel_max um"
}

set core_lx     $::core_margin
set first_x     [snap_up [expr {$core_lx + $::side_gap}] $::partition_grid]
set side_gap    [expr {$first_x - $core_lx}]
set row_end     [expr {$first_x + ($::ports - 1) * $pitch + $part_width}]
set core_ux     [expr {$core_lx + [snap_up [expr {$row_end + $side_gap - $core_lx}] $site_width]}]
set die_ux      [expr {$core_ux + $::core_margin}]

set core_ly     $::core_margin
set part_y      [expr {$core_ly + ($::band_rows + $::halo_rows) * $row_height}]
set strip_y     [expr {$core_ly + ($::band_rows + 2 * $::halo_rows + $part_rows) * $row_height}]
set core_uy     [expr {$strip_y + $::strip_rows * $row_height}]
set die_uy      [expr {$core_uy + $::core_margin}]

initialize_floorplan -site $::site \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::kit/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um" \
  $die_ux $die_uy $part_width $part_height $channel]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set port 0
foreach inst $partitions {
  set x [expr {$first_x + $port * $pitch}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $part_y]
  $inst setPlacementStatus FIRM
  set part_x($port) $x
  incr port
}

# Rows in the channels and beside the row of partitions are too short for
# a tap, so only the band and the strip keep rows.
tapcell -distance $::tap_distance \
  -tapcell_master $::tap_master -endcap_master $::tap_master \
  -halo_width_x 0 -halo_width_y [expr {$::halo_rows * $row_height}] \
  -row_min_width $::row_min_width

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
# Before the regions are sized, so that each flop counts at the area of its
# scan twin
scan_swap

# ----------------------------------------------------------------------------
# Strip regions
# ----------------------------------------------------------------------------
# The centre region is held at the middle of the strip. The ring side and
# slices 0 to 3 share the width to its west, slices 4 to 7 that to its east,
# each unit in proportion to its cell area, so that the regions of one side
# are equally full and the slices stand over their partitions.

# Cells are found by the start of their flat names
proc slice_prefix {port} {
  return "$::slice_unit$port."
}

proc unit_cells {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

set west [list [list ring [lmap unit $::ring_units { string cat $unit . }]]]
set east {}
for {set port 0} {$port < $::ports} {incr port} {
  set entry [list slice$port [list [slice_prefix $port]]]
  if {$port < $::ports / 2} {
    lappend west $entry
  } else {
    lappend east $entry
  }
}
set centre_entry [list centre [lmap unit $::centre_units { string cat $unit . }]]

foreach entry [concat $west [list $centre_entry] $east] {
  lassign $entry name prefixes
  set cells($name) [unit_cells $prefixes]
  set area($name)  [cell_area $cells($name)]
}

set region_uy [expr {$core_uy - $::strip_free_rows * $row_height}]
set middle [expr {($core_lx + $core_ux) / 2}]
set strip_area 0.0
foreach name [array names area] {
  set strip_area [expr {$strip_area + $area($name)}]
}
set centre_width [snap_up [expr {($core_ux - $core_lx) * $area(centre) / $strip_area}] $site_width]
set centre_lx [expr {$core_lx + [snap_up [expr {$middle - $centre_width / 2 - $core_lx}] $site_width]}]
set centre_ux [expr {$centre_lx + $centre_width}]

proc make_region {name x0 x1 y0 y1 cells area} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set fill [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "floorplan: region %-7s x %8.3f to %8.3f, %6d cells, %7.1f um2, %4.1f%% full" \
    $name $x0 $x1 [llength $cells] $area [expr {100 * $fill}]]
}

# Tiles the units of one side from x0 to x1 by cell area
proc tile_regions {units x0 x1 y0 y1 grid} {
  upvar cells cells area area
  set total 0.0
  foreach entry $units {
    set total [expr {$total + $area([lindex $entry 0])}]
  }
  set x $x0
  foreach entry $units {
    set name [lindex $entry 0]
    if {$name eq [lindex $units end 0]} {
      set x_end $x1
    } else {
      set x_end [expr {$x0 + [snap_up [expr {$x - $x0 + ($x1 - $x0) * $area($name) / $total}] $grid]}]
    }
    make_region $name $x $x_end $y0 $y1 $cells($name) $area($name)
    set x $x_end
  }
}

tile_regions $west $core_lx $centre_lx $strip_y $region_uy $site_width
make_region centre $centre_lx $centre_ux $strip_y $region_uy $cells(centre) $area(centre)
tile_regions $east $centre_ux $core_ux $strip_y $region_uy $site_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each port's headers enter under its partition and its results leave above
# it. The clock and core reset enter at the north centre, and the ring, scan
# and test pins on the west edge, the ring beside the strip.
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_name $port }]
}

for {set port 0} {$port < $::ports} {incr port} {
  set x0 [format %.3f $part_x($port)]
  set x1 [format %.3f [expr {$part_x($port) + $part_width}]]
  set_io_pin_constraint -region bottom:$x0-$x1 \
    -pin_names [port_names [list hdr${port}_*]]
  set_io_pin_constraint -region top:$x0-$x1 \
    -pin_names [port_names [list vrd${port}_* cpl${port}_*]]
}

set centre [expr {$die_ux / 2}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" \
  [expr {$centre - $::centre_pin_span / 2}] [expr {$centre + $::centre_pin_span / 2}]] \
  -pin_names $::centre_pins

set_io_pin_constraint -region [format "left:%.3f-%.3f" $strip_y $core_uy] \
  -pin_names [port_names {ring_* rst_ring_n}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $part_y $strip_y] \
  -pin_names [port_names {scan_* test_mode}]

place_pins -hor_layers $::pin_hor_layers -ver_layers $::pin_ver_layers \
  -min_distance $::pin_spacing -min_distance_in_tracks

flow_hook floorplan_end
save_stage 1_floorplan
