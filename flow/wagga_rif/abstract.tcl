# ============================================================================
# abstract.tcl : partition abstract with obstructions clipped to its outline
# ============================================================================

# The partition's router leaves wire ends up to 23 nm past its outline, and
# its abstract covers every layer out to them. An obstruction past the edge
# lies over the outer end of each M3 pin, which is only 37 nm long, so the
# top's router finds no way into those pins. The top reads a copy whose
# obstructions stop at the outline; the drawn layout is checked as it is.
lassign $argv source target

set file [open $source]
set text [read $file]
close $file

regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
set start [string first "\n  OBS" $text]
if {$start < 0} {
  error "abstract: no obstructions in $source"
}

proc clip {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

set clipped {}
foreach line [split [string range $text $start end] \n] {
  if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set line [format "%s%g %g %g %g ;" $indent \
      [clip $x0 0 $width] [clip $y0 0 $height] [clip $x1 0 $width] [clip $y1 0 $height]]
  }
  lappend clipped $line
}

# The copy is rewritten only when it changes, so that make reruns no stage
# for an abstract that is the same
set result "[string range $text 0 [expr {$start - 1}]][join $clipped \n]"
if {[file exists $target]} {
  set file [open $target]
  set old [read $file]
  close $file
  if {$old eq $result} {
    exit 0
  }
}
set file [open $target.tmp w]
puts -nonewline $file $result
close $file
file rename -force $target.tmp $target
