# ============================================================================
# scan_skip_flop.tcl : netlist copy whose chain 1 skips one flop
# ============================================================================

# Flop 500 of chain 1 takes its scan input from the net that feeds flop 499,
# so the chain loses one stage and flips polarity. The expected messages
# are written beside the copy, since they follow the chain's length.

lassign $argv netlist chain_file out

proc verilog_name {name} {
  return "\\[string map {\\ {}} $name] "
}

set names {}
set text [open $chain_file]
set chain -1
while {[gets $text line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> chain length]} {
    if {$chain == 1} {
      set chain_length $length
    }
    continue
  }
  if {$chain == 1 && [regexp {^(499|500) (\S+) SI QN$} $line -> index name]} {
    dict set names $index [verilog_name $name]
  }
}
close $text
if {[dict size $names] != 2} {
  error "$chain_file: chain 1 has no flops 499 and 500"
}

set source [open $netlist]
set body [read $source]
close $source

proc scan_input {body name} {
  set start [string first $name $body]
  if {$start < 0} {
    error "no instance $name"
  }
  set end [string first ");" $body $start]
  if {![regexp -indices {\.SI\(([^)]*)\)} [string range $body $start $end] -> net]} {
    error "instance $name has no SI"
  }
  return [list [expr {$start + [lindex $net 0]}] [expr {$start + [lindex $net 1]}]]
}

lassign [scan_input $body [dict get $names 499]] first last
set feed [string range $body $first $last]
lassign [scan_input $body [dict get $names 500]] first last
set body [string replace $body $first $last $feed]

set copy [open $out w]
puts -nonewline $copy $body
close $copy

# The messages that the scan shift check must print for this copy
set shorter [expr {$chain_length - 1}]
set polarity [expr {$shorter % 2 ? "inverting" : "not inverting"}]
set expect [open $out.expect w]
puts $expect "^PASS chain 0 "
puts $expect "^FAIL chain 1 +length $chain_length, .*fits a chain of $shorter, $polarity\$"
puts $expect "^PASS chain 2 "
puts $expect "^scan shift: 4 chains, 1 failed"
close $expect
puts "scan_skip_flop: [string trim [dict get $names 500]] now shifts from $feed"
