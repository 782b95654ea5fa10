# ============================================================================
# eco.tcl : rounds of changes on a routed database
# ============================================================================

# Where each cell stood before a round
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

proc begin_changes {} {
  set ::places_before [cell_places]
  global_route -start_incremental
}

# Only new and resized cells move in legalization, and the nets of every
# new, resized or moved cell are routed afresh, then extracted
proc route_changes {round} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::places_before $name] && \
        [dict get $::places_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $round, [llength $changed] cells new or changed, [dict size $touched] nets rerouted"

  global_route -end_incremental
  detailed_route -output_drc [stage_path 6_eco $round.drc.rpt] -verbose 0
  global_connect
  extract_wires [stage_path 6_eco $round.spef]
}
