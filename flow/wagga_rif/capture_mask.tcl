# ============================================================================
# capture_mask.tcl : unload bits masked in every capture pattern
# ============================================================================

if {[llength $argv] != 2} {
  error "usage: tclsh capture_mask.tcl CHAIN_ORDER MASK"
}
lassign $argv order mask

# Each way's read_row is clocked on the same capture pulse as its SRAM, so
# it takes the read data of an earlier access, from an earlier pattern
set masked_flop {^(u_port\d+)/g_way\[(\d+)\]\.read_row\[(\d+)\](\$\S*)?$}

# The port reset registers of slices 0 and 1 (scan_clk4) gate these outputs
# inside pair 0's strobe window
set masked_outputs {hdr0_ready hdr1_ready vrd0_valid vrd1_valid cpl0_valid cpl1_valid}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
set chains {}
set masked {}
set current ""
set file [open $order]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) group (\S+) clock (\S+) length \d+ lockups \d+ inverts [01]$} \
         $line -> current in out group clock]} {
    if {[dict exists $chains $current]} {
      error "capture_mask: $order gives chain $current twice"
    }
    dict set chains $current [list $in $out $group $clock]
    dict set masked $current {}
  } elseif {$current ne "" && [regexp {^(\d+) (flop|lockup) (\S+)$} $line -> position kind name]} {
    if {$kind eq "flop" && [regexp $masked_flop $name -> copy way bit]} {
      dict lappend masked $current [list $position $name]
      dict lappend ways $copy $way,$bit
    }
  } else {
    close $file
    error "capture_mask: $order: cannot read '$line'"
  }
}
close $file

if {[dict size $chains] == 0} {
  error "capture_mask: $order holds no chains"
}
if {![info exists ways]} {
  error "capture_mask: $order holds no read_row flops"
}

# Every copy of the partition must hold the same read_row bits
set reference ""
dict for {copy bits} $ways {
  set bits [lsort $bits]
  if {[llength $bits] != [llength [lsort -unique $bits]]} {
    error "capture_mask: $copy lists a read_row flop twice"
  }
  if {$reference eq ""} {
    set reference $bits
    set first $copy
  } elseif {$bits ne $reference} {
    error "capture_mask: $copy holds [llength $bits] read_row flops, $first [llength $reference]"
  }
}

# ----------------------------------------------------------------------------
# Mask file
# ----------------------------------------------------------------------------
set count 0
set handle [open $mask.tmp w]
puts $handle "# [file tail $mask] : unload bits masked in every capture pattern"
puts $handle "# Written by flow/wagga_rif/capture_mask.tcl from [file tail $order]."
puts $handle "# chain INDEX IN OUT group GROUP clock CLOCK masked FLOPS"
puts $handle "# then each masked flop in shift order from IN: POSITION INSTANCE, as numbered in [file tail $order]"
puts $handle "# output PORT group GROUP clock CLOCK: an output masked in capture, strobed on CLOCK"
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] in out group clock
  set flops [dict get $masked $index]
  puts $handle "chain $index $in $out group $group clock $clock masked [llength $flops]"
  foreach flop $flops {
    puts $handle [join $flop " "]
  }
  incr count [llength $flops]
}
foreach port $masked_outputs {
  regexp {^[a-z]+(\d+)_} $port -> number
  set group [expr {$number / 2}]
  puts $handle "output $port group $group clock scan_clk$group"
}
close $handle
file rename -force $mask.tmp $mask
puts "scan: wrote $mask, $count flops in [dict size $ways] partitions and [llength $masked_outputs] outputs masked"
