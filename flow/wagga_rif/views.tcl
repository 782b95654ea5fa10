# ============================================================================
# views.tcl : top level views of one mode and corner
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/wagga_rif/scan.tcl

set corner $::env(FLOW_CORNER)
set mode   $::env(FLOW_MODE)
set views  [file join $::work views]
file mkdir $views

proc move_into_place {path} {
  file rename -force $path.tmp $path
  puts "flow: wrote $path"
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
# One corner a session, with the partition's view of this mode and corner.
# The driver of the top's ports belongs to the chip, so the constraints are
# read without it.
set ::timing_views 1
set ::clock_tree_built 1
load_scenes final/wagga_rif [list $mode] [list $corner]

if {$mode eq "func"} {
  set spef [file join $views wagga_rif_$corner.spef]
} else {
  set spef [file join $::work views_${mode}_$corner.spef]
}
extract_wires $spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  set library wagga_rif_$corner
} else {
  set library wagga_rif_${mode}_$corner
}
write_timing_model -library_name $library -cell_name wagga_rif [file join $views $library.lib.tmp]
move_into_place [file join $views $library.lib]

# ----------------------------------------------------------------------------
# Constraints, abstract and netlist
# ----------------------------------------------------------------------------
if {$corner eq $::setup_corner} {
  set sdc [file join $views wagga_rif_$mode.sdc]
  write_sdc $sdc.tmp
  move_into_place $sdc
}

if {$corner eq $::setup_corner && $mode eq "func"} {
  set lef [file join $views wagga_rif.lef]
  write_abstract_lef -bloat_occupied_layers $lef.tmp
  move_into_place $lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  set netlist [file join $views wagga_rif.v]
  write_verilog -remove_cells $physical $netlist.tmp
  move_into_place $netlist

  file copy -force [file join $::work final wagga_rif.scan_chains] [file join $views wagga_rif.scan_chains]
}
puts "flow: views of final/wagga_rif in $mode at $corner"
