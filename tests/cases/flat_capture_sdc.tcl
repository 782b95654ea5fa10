# ============================================================================
# flat_capture_sdc.tcl : capture constraints with one fault written in
# ============================================================================

# The fault "unmasked" drops the false path to pair 0's six masked outputs,
# and "misnamed" names a port that does not exist among them.
# The copy sources its neighbours from the source's folder, so that it can
# stand in any folder.
lassign $argv source out fault

set text [open $source]
set body [read $text]
close $text

switch -- $fault {
  unmasked {
    set line {set_false_path -from [get_clocks scan_clk4] -to $gated_outputs}
    set replacement ""
  }
  misnamed {
    set line {set gated_outputs [get_ports {hdr0_ready hdr1_ready vrd0_valid vrd1_valid cpl0_valid cpl1_valid}]}
    set replacement {set gated_outputs [get_ports {hdr0_rdy hdr1_ready vrd0_valid vrd1_valid cpl0_valid cpl1_valid}]}
  }
  default {
    error "flat_capture_sdc: no fault named $fault"
  }
}

set lines [split $body \n]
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
puts "flat_capture_sdc: $out, $fault"
