# ============================================================================
# flow.tcl : reading views, saving stages, hooks
# ============================================================================

set ::flow_lib [file dirname [file normalize [info script]]]
set ::block    $::env(FLOW_BLOCK)
set ::kit      $::env(FLOW_KIT)
set ::work     $::env(FLOW_WORK)

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Tool hooks
# ----------------------------------------------------------------------------
# A hook holds commands that only one layout tool knows. It is sourced at
# the named point of a stage when the tool's folder has one of that name.
proc flow_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set path [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $path]} {
    puts "flow: hook $name"
    uplevel #0 [list source $path]
  }
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
proc read_kit_lefs {} {
  read_lef $::kit/lef/asap7_tech_1x.lef
  foreach vt $::vts {
    read_lef $::kit/lef/asap7sc7p5t_$vt.lef
  }
  foreach macro $::macro_views {
    read_lef $::kit/lef/$macro.lef
  }
}

# Standard cells first, so that their units (ps, fF) hold for the session
proc read_kit_libs {corner} {
  foreach vt $::vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty $::kit/lib/${group}_${vt}_${corner}.lib
    }
  }
  foreach macro $::macro_views {
    read_liberty $::kit/lib/$macro.lib
  }
}

# Every corner gets the SRAM's one typical view
proc kit_corner_libs {corner} {
  set libs {}
  foreach vt $::vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs $::kit/lib/${group}_${vt}_${corner}.lib
    }
  }
  foreach macro $::macro_views {
    lappend libs $::kit/lib/$macro.lib
  }
  return $libs
}

proc read_kit_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_kit_rc {} {
  source $::kit/setRC.tcl
  set_wire_rc -clock -layer $::clock_rc_layer
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
proc stage_path {stage suffix} {
  return [file join $::work $stage.$suffix]
}

proc load_netlist {netlist} {
  read_kit_lefs
  read_kit_libs $::setup_corner
  read_verilog $netlist
  link_design $::block
  set_kit_rc
}

proc load_stage {stage {corners {}}} {
  if {[llength $corners]} {
    read_kit_corners $corners
  } else {
    read_kit_libs $::setup_corner
  }
  read_db [stage_path $stage odb]
  set_kit_rc
}

proc save_stage {stage} {
  write_db  [stage_path $stage odb]
  write_def [stage_path $stage def]
  puts "flow: saved $stage"
}

# The timer keeps its estimates until the extraction comes back through a
# SPEF file, so every extraction is written and read again
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
  read_spef $spef
}

proc save_netlist {stage} {
  write_verilog [stage_path $stage v]
}

proc read_mode_sdc {sdc} {
  read_sdc $sdc
  set_dont_use $::dont_use
}

# ----------------------------------------------------------------------------
# Both modes
# ----------------------------------------------------------------------------
# Shift and functional constraints timed together behind a built tree, so
# that repair sees both modes at every corner read. The first set_mode drops
# whatever the session had read and hands the corners' scenes to the shift
# mode. The functional mode then gets scenes of its own, named func_CORNER,
# which must exist before its constraints are read, because the port delays
# are taken from the mean clock arrival of a scene.
proc read_both_modes {corners} {
  set ::clock_tree_built 1
  set_mode shift
  read_sdc $::shift_sdc
  set_propagated_clock [all_clocks]

  set_mode func
  foreach corner $corners {
    define_scene func_$corner -mode func -liberty [kit_corner_libs $corner]
  }
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
}
