# ============================================================================
# image.tcl : picture of the placed top level
# ============================================================================

set kit  $::env(FLOW_KIT)
set work $::env(FLOW_WORK)

read_lef $kit/lef/asap7_tech_1x.lef
foreach vt {R L} {
  read_lef $kit/lef/asap7sc7p5t_$vt.lef
}
read_lef $::env(PARTITION_LEF)
read_def $work/3_place.def

# Supply nets hide the cells at this scale, so only the signal view is drawn
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $work/3_place.png
