# ============================================================================
# ir.tcl : static IR drop of one level in one case
# ============================================================================

set level  $::env(IR_LEVEL)
set case   $::env(IR_CASE)
set grade  $::env(IR_GRADE)
set def    $::env(IR_DEF)
set kit    $::env(IR_KIT)
set out    $::env(IR_OUT)

source checks/ir/settings.tcl

proc fail {message} {
  puts "ir: FAIL $::level $::case: $message"
  exit 1
}

# The functional constraints read the grade from the environment
if {$grade ni $ir(grades)} {
  fail "unknown grade '$grade'"
}
set ::env(RIF_GRADE) $grade

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read '$path'"
  }
}

if {$level ni {rif_port wagga_rif} || $case ni {func shift}} {
  fail "unknown level or case"
}
file mkdir $out
require_file $def

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# The top is fed at the points that its power grid stage wrote under the
# pads. Each becomes a square source on M9. A line of any other form stops
# the check, so that a changed file is never read as fewer points.
proc read_sources {path} {
  set points(VDD) {}
  set points(VSS) {}
  set net ""
  set text [open $path]
  set number 0
  while {[gets $text line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} {
      continue
    }
    if {[regexp {^sources\.(VDD|VSS)\s*=\s*\[\s*(\])?\s*$} $line -> name closed]} {
      set net [expr {$closed eq "" ? $name : ""}]
      continue
    }
    if {$net ne "" && [regexp {^\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]\s*,?$} $line -> x y]} {
      lappend points($net) [list $x $y]
      continue
    }
    if {$net ne "" && $line eq "\]"} {
      set net ""
      continue
    }
    close $text
    fail "$path line $number is not an M9 feed point: $line"
  }
  close $text
  foreach name {VDD VSS} {
    if {[llength $points($name)] == 0} {
      fail "$path has no feed points for $name"
    }
  }
  return [array get points]
}

if {$level eq "wagga_rif"} {
  require_file $::env(IR_SOURCES)
  array set feed [read_sources $::env(IR_SOURCES)]
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $ir(supply_volts) : 0.0}]
    set vsrc($net) [file join $out $net.vsrc]
    set file [open $vsrc($net) w]
    foreach point $feed($net) {
      puts $file [join [list {*}$point $ir(source_size) $volts] ,]
    }
    close $file
    puts [format "ir: %s %d feed points" $net [llength $feed($net)]]
  }
}

# ----------------------------------------------------------------------------
# Partition power
# ----------------------------------------------------------------------------
# Each copy draws the power that the partition's own run of this case found,
# before scaling, spread by the solver over the copy's supply pins.
proc read_result {path} {
  require_file $path
  set text [open $path]
  set values [dict create]
  while {[gets $text line] >= 0} {
    if {[regexp {^(\S+)\s+(.*\S)\s*$} $line -> key value]} {
      dict set values $key $value
    }
  }
  close $text
  return $values
}

if {$level eq "wagga_rif"} {
  set partition [read_result $::env(IR_PARTITION_RESULT)]
  if {![dict exists $partition power_mw] || ![string is double -strict [dict get $partition power_mw]]} {
    fail "$::env(IR_PARTITION_RESULT) has no power_mw"
  }
  set partition_mw [dict get $partition power_mw]
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------
set ::env(FLOW_BLOCK) $level
set ::env(FLOW_KIT)   $kit
set ::env(FLOW_WORK)  $out
set ::env(THREADS)    $::env(IR_THREADS)
if {$level eq "wagga_rif"} {
  set ::env(PARTITION_LEF) $::env(IR_PARTITION_LEF)
  set ::env(PARTITION_LIB) $::env(IR_PARTITION_LIB)
  require_file $::env(PARTITION_LEF)
  require_file $::env(PARTITION_LIB)
  source flow/wagga_rif/setup.tcl
  load_views
  load_libs
  set sram_master ""
  set partition_master $::partition_cell
} else {
  source flow/lib/flow.tcl
  source flow/rif_port/setup.tcl
  read_kit_lefs
  read_kit_libs $ir(corner)
  set sram_master $::sram_master
  set partition_master ""
  set partition_mw 0.0
}
read_def $def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Mode and parasitics
# ----------------------------------------------------------------------------
read_sdc constraints/${level}_$case.sdc
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance $ir(m8_res) -capacitance 0.15
set_layer_rc -layer M9 -resistance $ir(m9_res) -capacitance 0.15

# A routed layout is extracted with the kit's rules, a placed one estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
source checks/ir/activity.tcl
set case_clock core_clk
set core_clock [get_clocks -quiet core_clk]
set period_ps [expr {[llength $core_clock] ? [format %.1f [get_property $core_clock period]] : "none"}]
if {$case eq "func" && $::env(IR_ACTIVITY) eq "workload"} {
  require_file $::env(IR_WINDOW)
  if {[catch {read_window $::env(IR_WINDOW)} found]} {
    fail $found
  }
  lassign $found window duration

  # The workload must have run at the period of the constraints
  set period_file [file join [file dirname $::env(IR_WINDOW)] period.txt]
  require_file $period_file
  set handle [open $period_file]
  set found [regexp {^period_ns ([0-9.]+)} [read $handle] -> workload_ns]
  close $handle
  if {!$found || abs($workload_ns * 1000.0 - $period_ps) > 0.5} {
    fail "the workload ran at [expr {$found ? "$workload_ns ns" : "no period"}], the constraints give $period_ps ps"
  }

  # The partition takes the bits of its busiest copy, the top all bits
  set busiest ""
  set most -1
  foreach name [dict keys $window] {
    set instance [lindex [split $name .] 0]
    if {[string match $ir(saif_partitions) $instance]} {
      dict incr toggles_of $instance [lindex [dict get $window $name] 0]
    }
  }
  if {![info exists toggles_of]} {
    fail "no partition instance $ir(saif_partitions) in $::env(IR_WINDOW)"
  }
  dict for {instance toggles} $toggles_of {
    if {$toggles > $most} {
      set busiest $instance
      set most $toggles
    }
  }
  if {$level eq "rif_port"} {
    set bits [instance_bits $window $busiest]
    set source_name "copy $busiest"
  } else {
    set bits $window
    set source_name "strip and ring"
  }

  lassign [annotate_workload $bits $duration core_clk [list $sram_master $partition_master]] \
    registers matched ports ports_matched unmatched cycles
  set match_pct [expr {$registers ? 100.0 * $matched / $registers : 0.0}]
  puts [format "ir: workload %s, %d of %d registers (%.1f%%), %d of %d inputs, %.0f cycles" \
    $source_name $matched $registers $match_pct $ports_matched $ports $cycles]
  if {$match_pct < $ir(min_match_pct)} {
    fail [format "the workload names only %.1f%% of the registers, for example %s" $match_pct [join $unmatched ", "]]
  }
  set activity [format "workload window of %.0f cycles, %s, %.1f%% of registers and %d of %d inputs from it, logic propagated, clocks at full rate" \
    $cycles $source_name $match_pct $ports_matched $ports]
} elseif {$case eq "func"} {
  set rate $ir(func,toggle,$level)
  set_power_activity -global -activity $rate
  set activity "stated rate, every signal net $rate per core_clk cycle, clocks at full rate"
} else {
  # scan_en is counted as switching, so the top's hold on it is lifted
  catch {unset_case_analysis [get_ports scan_en]}
  set shift_clock [lindex [get_clocks scan_clk*] end]
  set case_clock  [get_property $shift_clock name]
  set rate  $ir(shift,toggle)
  set_power_activity -input -activity 0
  set_power_activity -input_ports [get_ports {scan_en scan_in*}] -activity $rate -clock $shift_clock
  set flops {}
  foreach cell [all_registers] {
    if {![string match ICG* [get_property $cell ref_name]]} {
      lappend flops {*}[get_pins -of_objects $cell -filter "direction==output"]
    }
  }
  if {[llength $flops] == 0} {
    fail "no register outputs found"
  }
  set_power_activity -pins $flops -activity $rate -clock $shift_clock
  set activity [format "%d register outputs, scan_en and scan_in %s per shift cycle at 100 MHz, logic propagated, clocks at full rate" \
    [llength $flops] $rate]
}

set capped [cap_activity $case_clock $ir(max_toggle)]
puts "ir: $capped outputs held to $ir(max_toggle) transition a cycle"
append activity ", $capped outputs held to $ir(max_toggle) a cycle"

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
# Every instance gets its power times the case's scale, so that the solver's
# currents are those of the case. SRAMs and partitions take fixed figures.
set scene   [sta::cmd_scene]
set scale   $ir($case,scale)
set sram_w  [expr {$ir($case,sram_mw,$grade) / 1000.0}]
set cells_w 0.0
set srams   0
set copies  0
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master  [[$db_inst getMaster] getName]
  if {$sram_master ne "" && $master eq $sram_master} {
    set watts $sram_w
    incr srams
  } elseif {$partition_master ne "" && $master eq $partition_master} {
    set watts [expr {$partition_mw / 1000.0}]
    incr copies
  } else {
    set watts [lindex [sta::instance_power $inst $scene] 3]
    set cells_w [expr {$cells_w + $watts}]
  }
  set_pdnsim_inst_power -inst [$db_inst getName] -power [expr {$watts * $scale}]
}
set total_w [expr {$cells_w + $srams * $sram_w + $copies * $partition_mw / 1000.0}]
report_power > [file join $out power.rpt]

# Cell power by group, from the timer's own split into sequential,
# combinational and clock network cells. The macro group is left out, since
# SRAMs and partitions take the fixed figures above.
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
  fail "the timer's power split has [llength $groups] values, not 24"
}
proc group_power {groups index} {
  return [lrange $groups [expr {4 * $index}] [expr {4 * $index + 3}]]
}
set leakage_w 0.0
foreach {name index} {register 1 logic 2 clock 3 pad 5} {
  lassign [group_power $groups $index] internal switching leakage
  set dynamic_w($name) [expr {$internal + $switching}]
  set leakage_w [expr {$leakage_w + $leakage}]
}
set split_w [expr {$dynamic_w(register) + $dynamic_w(logic) + $dynamic_w(clock) + $dynamic_w(pad) + $leakage_w}]
if {abs($split_w - $cells_w) > 0.001 * $total_w + 1e-9} {
  fail [format "the power split adds to %.4f mW, the cells to %.4f mW" [expr {$split_w * 1e3}] [expr {$cells_w * 1e3}]]
}

puts [format "ir: cells %.3f mW, %d SRAMs, %d partitions, total %.3f mW, scaled %.3f mW" \
  [expr {$cells_w * 1e3}] $srams $copies [expr {$total_w * 1e3}] [expr {$total_w * $scale * 1e3}]]
if {$level eq "rif_port" && $srams == 0} {
  fail "no SRAM instance of $sram_master"
}
if {$level eq "wagga_rif" && $copies == 0} {
  fail "no partition instance of $partition_master"
}

# ----------------------------------------------------------------------------
# Grid solution
# ----------------------------------------------------------------------------
# The partition is fed at its own M6 supply pins, the top at its bumps.
set_pdnsim_net_voltage -net VDD -voltage $ir(supply_volts)
set_pdnsim_net_voltage -net VSS -voltage 0.0

proc worst_drop {path net supply partition_master} {
  set worst(all)  [list 0.0 "" "" ""]
  set worst(pins) [list 0.0 "" "" ""]
  set count 0
  set text [open $path]
  gets $text
  while {[gets $text line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    if {![string is double -strict $volts]} {
      close $text
      fail "unparsed line in $path: $line"
    }
    incr count
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set groups {all}
    if {$partition_master ne ""} {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] getName] eq $partition_master} {
        lappend groups pins
      }
    }
    foreach group $groups {
      if {$drop > [lindex $worst($group) 0]} {
        set worst($group) [list $drop $name $x $y]
      }
    }
  }
  close $text
  if {$count == 0} {
    fail "$path lists no instance"
  }
  return [array get worst]
}

set lines {}
foreach net {VDD VSS} {
  set voltages [file join $out $net.voltage.csv]
  file delete $voltages
  set options [list -net $net -voltage_file $voltages]
  if {$level eq "wagga_rif"} {
    lappend options -vsrc $vsrc($net)
  }
  analyze_power_grid {*}$options
  require_file $voltages
  array set worst [worst_drop $voltages $net $ir(supply_volts) $partition_master]
  lassign $worst(all) drop name x y
  set percent [expr {100.0 * $drop / $ir(supply_volts)}]
  lappend lines [format "%-16s %.3f" ${net}_drop_mv [expr {$drop * 1e3}]]
  lappend lines [format "%-16s %.3f" ${net}_drop_pct $percent]
  lappend lines [format "%-16s %s at %s %s" ${net}_worst $name $x $y]
  if {$partition_master ne ""} {
    lassign $worst(pins) drop name
    lappend lines [format "%-16s %.3f" ${net}_pins_pct [expr {100.0 * $drop / $ir(supply_volts)}]]
  }
  puts [format "ir: %s worst drop %.2f mV (%.3f%%) at %s" $net [expr {[lindex $worst(all) 0] * 1e3}] $percent [lindex $worst(all) 1]]
}

# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------
# IR_MAPS=0 leaves them out. A missing picture stops the session, so that a
# report never shows an older one.
if {![info exists ::env(IR_MAPS)] || $::env(IR_MAPS)} {
  source checks/ir/picture.tcl
  set layers $ir(map,$level,layers)
  foreach net {VDD VSS} {
    foreach layer $layers {
      file delete [file join $out ${net}_$layer.png]
    }
  }
  if {[catch {gui::show [list draw_drop_maps $out {VDD VSS} $layers $ir(map,$level,bin) $ir(map,$level,width)] false} message]} {
    fail "drop maps: $message"
  }
  foreach net {VDD VSS} {
    foreach layer $layers {
      if {![file exists [file join $out ${net}_$layer.png]] || [file size [file join $out ${net}_$layer.png]] == 0} {
        fail "no drop map ${net}_$layer.png"
      }
    }
  }
  puts "ir: drop maps of VDD and VSS on [join $layers {, }]"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set result [open [file join $out result.txt] w]
puts $result [format "%-16s %s" level $level]
puts $result [format "%-16s %s" case $case]
puts $result [format "%-16s %s" grade $grade]
puts $result [format "%-16s %s" period_ps $period_ps]
puts $result [format "%-16s %s" def $def]
puts $result [format "%-16s %s" routed [expr {$routed ? "yes" : "no"}]]
puts $result [format "%-16s %s" parasitics $parasitics]
puts $result [format "%-16s %s" activity $activity]
puts $result [format "%-16s %.3f" power_mw [expr {$total_w * 1e3}]]
puts $result [format "%-16s %.3f" scaled_mw [expr {$total_w * $scale * 1e3}]]
puts $result [format "%-16s %s" scale $scale]
puts $result [format "%-16s %.3f" clock_mw [expr {$dynamic_w(clock) * 1e3}]]
puts $result [format "%-16s %.3f" register_mw [expr {$dynamic_w(register) * 1e3}]]
puts $result [format "%-16s %.3f" logic_mw [expr {($dynamic_w(logic) + $dynamic_w(pad)) * 1e3}]]
puts $result [format "%-16s %.3f" leakage_mw [expr {$leakage_w * 1e3}]]
puts $result [format "%-16s %.3f" sram_mw [expr {$srams * $sram_w * 1e3}]]
puts $result [format "%-16s %.3f" copies_mw [expr {$copies * $partition_mw}]]
puts $result [format "%-16s %.3f" budget_pct [expr {$ir(budget,$level) * $scale}]]
puts $result [format "%-16s %d" srams $srams]
puts $result [format "%-16s %d" partitions $copies]
puts $result [join $lines \n]
close $result
puts "ir: done $level $case"
