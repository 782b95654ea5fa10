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
# SPEF file, so every extraction is written and read again. Each port
# budget's reference register is picked on the parasitics that the timer
# holds when the constraints are read, none where a stage reads them as it
# loads, so the scenes then read their constraints again. Sign-off reads
# its SPEF ahead of its constraints.
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
  read_spef $spef
  read_scenes_again
}

proc save_netlist {stage} {
  write_verilog [stage_path $stage v]
}

proc read_mode_sdc {sdc} {
  read_sdc $sdc
  set_dont_use $::dont_use
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Every mode gets a mode of its own at each corner, named MODE_CORNER with
# one scene of that name, so that the port budgets of each corner count
# from that corner's own reference register, as sign-off reads one corner a
# session. The first set_mode of a session takes over the scenes that the
# corners were read into and drops their constraints, so those scenes stay
# unconstrained under a mode of their own.
set ::flow_modes {func shift capture}

proc read_scene_sdc {scene sdc} {
  read_sdc $sdc
}

proc add_scene {mode corner libs} {
  set scene ${mode}_$corner
  set_mode $scene
  define_scene $scene -mode $scene -liberty $libs
  read_scene_sdc $scene [set ::${mode}_sdc]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $::dont_use
}

proc read_modes {corners} {
  set ::clock_tree_built 1
  set ::flow_corners $corners
  set_mode corners
  foreach mode $::flow_modes {
    foreach corner $corners {
      add_scene $mode $corner [kit_corner_libs $corner]
    }
  }
}

# Each scene's constraints are read again, so that its port budgets count
# from the reference register of the tree as it now stands. A port delay
# read again replaces the one before it. The mode of commands is kept.
proc read_scenes_again {} {
  set scenes [flow_scenes]
  if {![llength $scenes]} {
    return
  }
  set current [sta::cmd_mode_name]
  foreach scene $scenes {
    set_mode $scene
    read_scene_sdc $scene [set ::[lindex [split $scene _] 0]_sdc]
    set_propagated_clock [all_clocks]
  }
  set_mode $current
}

proc flow_scenes {} {
  if {![info exists ::flow_corners]} {
    return {}
  }
  set scenes {}
  foreach mode $::flow_modes {
    foreach corner $::flow_corners {
      lappend scenes ${mode}_$corner
    }
  }
  return $scenes
}

# Input paths are left out of hold repair on placement and global route
# estimates. The ECO stage repairs them on extracted wires against the port
# budgets.
proc defer_input_hold {} {
  foreach scene [flow_scenes] {
    set_mode $scene
    set_false_path -hold -from [all_inputs -no_clocks]
  }
}

# Hold is repaired with the kit's delay cells alone, which give a path more
# delay for their area than plain buffers do
proc repair_hold {margin} {
  set_dont_use $::plain_buffers
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  unset_dont_use $::plain_buffers
  set_dont_use $::dont_use
}

flow_hook modes
