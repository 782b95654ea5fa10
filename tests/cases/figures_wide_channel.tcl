# ============================================================================
# figures_wide_channel.tcl : a top layout with one channel widened
# ============================================================================

# The eastern half of the partition row moves east until the channel in
# the middle of the row is the given width.
lassign $argv source lef target width

set text [open $lef]
set size ""
while {[gets $text line] >= 0} {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY} $line -> size]} {
    break
  }
}
close $text
if {$size eq ""} {
  error "figures_wide_channel: $lef has no SIZE"
}

set text [open $source]
set lines [split [read $text] \n]
close $text

set dbu ""
set places {}
set index 0
foreach line $lines {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
  if {[regexp {^\s*- (\S+) rif_port \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name status x y]} {
    lappend places [list $x $index $name]
  }
  incr index
}
if {[llength $places] < 2 || $dbu eq ""} {
  error "figures_wide_channel: no partition row in $source"
}

set places [lsort -integer -index 0 $places]
set middle [expr {[llength $places] / 2}]
set west_end [expr {[lindex $places [expr {$middle - 1}] 0] + round($size * $dbu)}]
set shift [expr {$west_end + round($width * $dbu) - [lindex $places $middle 0]}]
foreach place [lrange $places $middle end] {
  lassign $place x index name
  set line [lindex $lines $index]
  regsub {\( (-?\d+) (-?\d+) \)} $line "( [expr {$x + $shift}] \\2 )" line
  lset lines $index $line
}

set out [open $target w]
puts -nonewline $out [join $lines \n]
close $out
puts "figures_wide_channel: [lindex $places $middle 2] and east moved by [expr {double($shift) / $dbu}] um"
