# ============================================================================
# xreset_unreset_valid.tcl : outcome queue copy without cpl_valid reset
# ============================================================================

lassign $argv source out

set text [open $source]
set body [read $text]
close $text

set line "      cpl_valid <= 1'b0;\n"
set first [string first $line $body]
if {$first < 0 || [string first $line $body [expr {$first + 1}]] >= 0} {
  error "$source: the reset of cpl_valid is not one line"
}
set body [string replace $body $first [expr {$first + [string length $line] - 1}]]

file mkdir [file dirname $out]
set copy [open $out w]
puts -nonewline $copy $body
close $copy
puts "xreset_unreset_valid: $out leaves cpl_valid out of reset"
