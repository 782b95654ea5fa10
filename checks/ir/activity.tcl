# ============================================================================
# activity.tcl : workload toggle counts onto the layout's registers
# ============================================================================

# ----------------------------------------------------------------------------
# SAIF reader
# ----------------------------------------------------------------------------
# Returns a dict of scope path (below the design's own instance, joined by
# dots) to a dict of bit name to {toggles high_time}, and the duration. The
# simulator writes one net to a line, which is all that is parsed here.
proc read_saif {path design_scope} {
  set text [open $path]
  set scopes   [dict create]
  set stack    {}
  set in_net   0
  set duration ""
  set number   0
  while {[gets $text line] >= 0} {
    incr number
    if {$in_net} {
      if {[regexp {^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)} $line -> name low high toggles]} {
        set scope [join [lrange $stack 0 end] .]
        dict set scopes $scope [string map {\\ {}} $name] [list $toggles $high]
        continue
      }
      if {[regexp {^\s*\)\s*$} $line]} {
        set in_net 0
        continue
      }
      close $text
      error "SAIF line $number is not a net: $line"
    }
    if {[regexp {^\s*\(INSTANCE (\S+)} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
      set in_net 1
    } elseif {[regexp {^\s*\(DURATION (\d+)\)} $line -> duration]} {
    } elseif {[regexp {^\s*\)\s*$} $line]} {
      set stack [lrange $stack 0 end-1]
    }
  }
  close $text
  if {$duration eq "" || $duration == 0} {
    error "$path has no duration"
  }

  # Keep only the scopes below the design, named from it
  set prefix "$design_scope."
  set found [dict create]
  dict for {scope bits} $scopes {
    if {$scope eq $design_scope} {
      dict set found "" $bits
    } elseif {[string first $prefix $scope] == 0} {
      dict set found [string range $scope [string length $prefix] end] $bits
    }
  }
  if {[dict size $found] == 0} {
    error "$path has no scope $design_scope"
  }
  return [list $found $duration]
}

# Toggle counts of the window between two traces of one run, written one
# bit to a line under the duration
proc write_window {start_path end_path design_scope out_path} {
  lassign [read_saif $start_path $design_scope] before before_duration
  lassign [read_saif $end_path $design_scope] after after_duration
  set file [open $out_path w]
  puts $file "duration [expr {$after_duration - $before_duration}]"
  dict for {scope bits} $after {
    dict for {name value} $bits {
      lassign $value toggles high
      if {[dict exists $before $scope $name]} {
        lassign [dict get $before $scope $name] toggles_before high_before
        set toggles [expr {$toggles - $toggles_before}]
        set high [expr {$high - $high_before}]
      }
      puts $file "[expr {$scope eq "" ? $name : "$scope.$name"}] $toggles $high"
    }
  }
  close $file
}

proc read_window {path} {
  set file [open $path]
  if {[gets $file line] < 0 || ![regexp {^duration (\d+)$} $line -> duration] || $duration == 0} {
    close $file
    error "$path has no duration"
  }
  set bits [dict create]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3} {
      close $file
      error "unparsed line in $path: $line"
    }
    lassign $line name toggles high
    dict set bits $name [list $toggles $high]
  }
  close $file
  return [list $bits $duration]
}

# The bits below one instance, named from it
proc instance_bits {bits instance} {
  set prefix "$instance."
  set length [string length $prefix]
  set found [dict create]
  dict for {name value} $bits {
    if {[string equal -length $length $prefix $name]} {
      dict set found [string range $name $length end] $value
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A register of the netlist keeps the name of its RTL bit, with a suffix of
# the form $_DFF_P_ that synthesis adds. Its output gets that bit's toggle
# rate and, on an inverting output, the complement of its duty. Ports take
# the rates of the nets of their names. Everything else is propagated
# through the logic from these.
proc annotate_workload {bits duration clock skip_masters} {
  set cycles [expr {double($duration) / [get_property [get_clocks $clock] period]}]
  set registers 0
  set matched   0
  set unmatched {}
  foreach cell [all_registers] {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || $master in $skip_masters} {
      continue
    }
    incr registers
    set name [regsub {\$_[A-Z0-9_]+_$} [get_full_name $cell] {}]
    if {![dict exists $bits $name]} {
      lappend unmatched $name
      continue
    }
    lassign [dict get $bits $name] toggles high
    set duty [expr {double($high) / $duration}]
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set pin_duty [expr {[string match *QN [get_full_name $pin]] ? 1.0 - $duty : $duty}]
      set_power_activity -pins $pin -activity [expr {$toggles / $cycles}] -duty $pin_duty -clock [get_clocks $clock]
    }
    incr matched
  }

  set clock_ports {}
  foreach defined [all_clocks] {
    foreach source [get_property $defined sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports 0
  set ports_matched 0
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    incr ports
    set name [get_full_name $port]
    if {[dict exists $bits $name]} {
      lassign [dict get $bits $name] toggles high
      set_power_activity -input_ports $port -activity [expr {$toggles / $cycles}] \
        -duty [expr {double($high) / $duration}] -clock [get_clocks $clock]
      incr ports_matched
    }
  }
  return [list $registers $matched $ports $ports_matched [lrange $unmatched 0 4] $cycles]
}

# ----------------------------------------------------------------------------
# Glitch-free bound
# ----------------------------------------------------------------------------
# Propagated densities add up along adder and XOR chains, to 19 transitions
# a cycle at the end of one carry chain, which counts every glitch that the
# inputs could cause. A net of zero-delay logic changes at most once a cycle,
# so every propagated output above that is set to it. All rates are read
# before any is set, since each setting starts the propagation again. Clock
# periods are in ps, the kit's time unit.
proc cap_activity {clock per_cycle} {
  set period_s [expr {[get_property [get_clocks $clock] period] * 1e-12}]
  set limit    [expr {$per_cycle / $period_s}]
  set over {}
  foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "propagated" && $density > $limit} {
      lappend over [list $pin $duty]
    }
  }
  foreach entry $over {
    lassign $entry pin duty
    set_power_activity -pins $pin -activity $per_cycle -duty $duty -clock [get_clocks $clock]
  }
  return [llength $over]
}
