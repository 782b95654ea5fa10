# ============================================================================
# parasitics.tcl : netlist and parasitics of one level for flat timing
# ============================================================================

set level  $::env(FLAT_LEVEL)
set def    $::env(FLAT_DEF)
set kit    $::env(FLAT_KIT)
set out    $::env(FLAT_OUT)

foreach path [list $def $kit/lef/asap7_tech_1x.lef $kit/rcx_patterns.rules] {
  if {![file readable $path]} {
    error "flat: cannot read $path"
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $kit/lef/asap7_tech_1x.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_$vt.lef
}
read_lef $kit/lef/fakeram_256x128.lef
if {$level eq "wagga_rif"} {
  read_lef $::env(FLAT_PARTITION_LEF)
}

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty $kit/lib/${group}_${vt}_SS.lib
  }
}
read_liberty $kit/lib/fakeram_256x128.lib
if {$level eq "wagga_rif"} {
  read_liberty $::env(FLAT_PARTITION_LIB)
}

read_def $def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed layout is extracted. A placed one gets wire estimates from the
# placement, with the clock on M5 as the flow estimates it.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}

if {$routed > 0} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/$level.spef
  set source "extracted from $routed routed nets"
} else {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out/$level.spef
  set source "estimated from placement"
}

write_verilog $out/$level.v
puts "flat: $level parasitics $source, [file tail $def]"
