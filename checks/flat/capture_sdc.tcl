# ============================================================================
# capture_sdc.tcl : capture constraints with pair 0's outputs alone masked
# ============================================================================

# Sign-off's capture constraints leave every gated ready and valid output
# untimed from scan_clk4. The flat check times those of pairs 1 to 3, so
# its copy keeps the exception to pair 0's six masked outputs alone. The
# copy sources its neighbours from the source's folder.
lassign $argv source out

set line {set gated_outputs [get_ports {hdr*_ready vrd*_valid cpl*_valid}]}
set replacement {set gated_outputs [get_ports {hdr0_ready hdr1_ready vrd0_valid vrd1_valid cpl0_valid cpl1_valid}]}

set text [open $source]
set lines [split [read $text] \n]
close $text

set found [lsearch -all -exact [lmap entry $lines {string trim $entry}] $line]
if {[llength $found] != 1} {
  error "$source: [llength $found] lines read '$line'"
}
set lines [lreplace $lines $found $found $replacement]

set folder [file normalize [file dirname $source]]
set body [string map [list {[file dirname [info script]]} "{$folder}"] [join $lines \n]]

file mkdir [file dirname $out]
set copy [open $out w]
puts -nonewline $copy $body
close $copy
puts "capture_sdc: $out"
