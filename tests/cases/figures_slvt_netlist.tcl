# ============================================================================
# figures_slvt_netlist.tcl : a netlist with too many SLVT cells
# ============================================================================

lassign $argv source target percent

set in  [open $source]
set out [open $target w]
set index 0
set moved 0
while {[gets $in line] >= 0} {
  if {[regexp {^(\s*)(\S+)_ASAP7_75t_(L|R|SL)(\s.*)$} $line -> lead cell vt rest] &&
      ![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    if {$index % 100 < $percent && $vt ne "SL"} {
      set line "$lead${cell}_ASAP7_75t_SL$rest"
      incr moved
    }
    incr index
  }
  puts $out $line
}
close $in
close $out
puts "figures_slvt_netlist: $moved of $index cells moved to SLVT"
