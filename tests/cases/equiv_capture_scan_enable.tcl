# ============================================================================
# equiv_capture_scan_enable.tcl : netlist copy with one flop on test_mode
# ============================================================================

# The flop's scan enable pin is tied to test_mode instead of the scan_en
# tree, so it takes its scan input in capture and its data input in
# functional mode.
lassign $argv source out instance

set text [open $source]
set body [read $text]
close $text

# The netlist writes a name such as verdict_valid$_SDFF_PP0_ escaped, and
# an instance runs from its cell name to the closing ");"
regsub -all {\W} $instance {\\&} escaped
set pattern "\n (\\w+) \\\\?$escaped\\s+\\((\[^;\]*)\\);"
set found [regexp -all $pattern $body]
if {$found != 1} {
  error "$source: $found instances named $instance"
}
regexp -indices $pattern $body whole cell_range pins_range
set pins [string range $body {*}$pins_range]
if {![regexp {\.SE\(([^)]*)\)} $pins -> old_net]} {
  error "$source: $instance has no scan enable pin"
}
regsub {\.SE\([^)]*\)} $pins {.SE(test_mode)} pins
set body [string replace $body {*}$pins_range $pins]

file mkdir [file dirname $out]
set copy [open $out w]
puts -nonewline $copy $body
close $copy
puts "equiv_capture_scan_enable: $out, $instance ([string range $body {*}$cell_range]) enabled by test_mode, not $old_net"
