# ============================================================================
# figures_strip_offset.tcl : flat results with the strip's tree moved
# ============================================================================

# The strip's rows of one clock are moved as a whole, so that the partitions'
# mean arrival lies the given offset after the strip's and the strip's own
# spread stays as it was
lassign $argv source target clock offset

set in [open $source]
set lines [split [string trimright [read $in] \n] \n]
close $in

set count 0
set weighted 0.0
foreach line $lines {
  lassign [split $line \t] key name level flops low mean high
  if {$key eq "clock" && $name eq $clock && $level ne "top"} {
    incr count $flops
    set weighted [expr {$weighted + $flops * $mean}]
  }
}
set strip [lsearch -all -regexp $lines "^clock\t$clock\ttop\t"]
if {$count == 0 || [llength $strip] != 1} {
  error "figures_strip_offset: $source has no strip and partition rows of $clock"
}

set index [lindex $strip 0]
lassign [split [lindex $lines $index] \t] key name level flops low mean high
set partitions [expr {round(10.0 * $weighted / $count) / 10.0}]
set shift [expr {round(10.0 * ($partitions - $offset - $mean)) / 10.0}]
lset lines $index [join [list $key $name $level $flops \
  [format %.1f [expr {$low + $shift}]] [format %.1f [expr {$mean + $shift}]] \
  [format %.1f [expr {$high + $shift}]]] \t]

set out [open $target w]
puts $out [join $lines \n]
close $out
puts [format "figures_strip_offset: %s strip moved by %+.1f ps in %s" $clock $shift $target]
