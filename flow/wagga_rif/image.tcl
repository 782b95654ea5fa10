# ============================================================================
# image.tcl : picture of the top level layout
# ============================================================================

set kit $::env(FLOW_KIT)

read_lef $kit/lef/asap7_tech_1x.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_$vt.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# Supply nets hide the cells at this scale, so only the signal view is drawn
save_image -resolution 0.8 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
