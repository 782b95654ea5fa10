# ============================================================================
# capture_sdc.tcl : capture constraints copied for flat timing
# ============================================================================

# The copy stands in the build folder, so it sources its neighbours from
# the source's folder.
lassign $argv source out

set text [open $source]
set body [read $text]
close $text

set folder [file normalize [file dirname $source]]
set body [string map [list {[file dirname [info script]]} "{$folder}"] $body]

file mkdir [file dirname $out]
set copy [open $out w]
puts -nonewline $copy $body
close $copy
puts "capture_sdc: $out"
