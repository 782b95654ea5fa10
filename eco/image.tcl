# ============================================================================
# image.tcl : the ECO's new cells in part of the strip
# ============================================================================

set kit $::env(FLOW_KIT)

read_lef $kit/lef/asap7_tech_1x.lef
foreach vt {R L} {
  read_lef $kit/lef/asap7sc7p5t_$vt.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# The new gates and registers, highlighted over the strip's cells
select -type Inst -name eco_* -highlight 0
foreach name {lost unread status_clear} {
  select -type Inst -name "u_slice*.$name*" -highlight 0
}

save_image -area {160 185 340 222} -resolution 0.12 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
exit
