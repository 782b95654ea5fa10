# ============================================================================
# xreset_unknown_output.tcl : netlist copy with one output buffer fed X
# ============================================================================

# The buffer that drives the named port takes 1'bx at its input, so the
# port stays unknown however the design is reset.
lassign $argv source out port

set text [open $source]
set body [read $text]
close $text

regsub -all {\W} $port {\\&} escaped
set pattern "\\.A\\((\[^)\]*)\\)(,\\s*\\.Y\\($escaped\\)\\);)"
set found [regexp -all $pattern $body]
if {$found != 1} {
  error "$source: $found buffers drive $port"
}
regexp $pattern $body -> old_net
regsub $pattern $body {.A(1'bx)\2} body

file mkdir [file dirname $out]
set copy [open $out w]
puts -nonewline $copy $body
close $copy
puts "xreset_unknown_output: $out drives $port from 1'bx, not $old_net"
