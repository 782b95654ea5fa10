# ============================================================================
# chains.tcl : chain description for the scan shift testbench
# ============================================================================

# A partition is described by its own chain order file. The top joins chain
# k of ports 2g and 2g+1 into chain 4g+k on shift clock g and adds the
# chains of its own order file on the last shift clock.

proc read_chains {path} {
  set lengths {}
  set text [open $path]
  while {[gets $text line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> chain length]} {
      dict set lengths $chain [dict create length $length flops 0]
    } elseif {[regexp {^\d+ \S+ SI QN$} $line]} {
      dict set lengths $chain flops [expr {[dict get $lengths $chain flops] + 1}]
    } elseif {![regexp {^lockup \S+ D Q$} $line]} {
      close $text
      error "$path: cannot read line '$line'"
    }
  }
  close $text
  dict for {chain entry} $lengths {
    if {[dict get $entry length] != [dict get $entry flops]} {
      error "$path: chain $chain lists [dict get $entry flops] flops, header says [dict get $entry length]"
    }
  }
  if {[dict size $lengths] == 0} {
    error "$path: no chains"
  }
  return [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain length}]
}

lassign $argv level out partition_file top_file
set partition [read_chains $partition_file]

# Each chain is {length clock}. Every flop in a chain drives its successor
# from QN, so a chain of odd length inverts.
set chains {}
if {$level eq "rif_port"} {
  set clocks 1
  foreach length $partition {
    lappend chains [list $length 0]
  }
} else {
  set groups 4
  set clocks [expr {$groups + 1}]
  for {set group 0} {$group < $groups} {incr group} {
    foreach length $partition {
      lappend chains [list [expr {2 * $length}] $group]
    }
  }
  foreach length [read_chains $top_file] {
    lappend chains [list $length $groups]
  }
}

set lengths  [lmap chain $chains {lindex $chain 0}]
set inverts  [lmap chain $chains {expr {[lindex $chain 0] % 2}}]
set clock_of [lmap chain $chains {lindex $chain 1}]

set file [open $out w]
puts $file "localparam int CHAINS  = [llength $chains];"
puts $file "localparam int CLOCKS  = $clocks;"
puts $file "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $file "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
puts $file "localparam int CHAIN_CLOCK \[CHAINS\] = '{[join $clock_of {, }]};"
close $file
puts "chains: [llength $chains] chains on $clocks shift clocks, lengths [lsort -unique -integer $lengths]"
