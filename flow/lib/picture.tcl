# ============================================================================
# picture.tcl : layout picture of a saved stage
# ============================================================================

set kit $::env(FLOW_KIT)
read_lef $kit/lef/asap7_tech_1x.lef
foreach lef [glob $kit/lef/asap7sc7p5t_*.lef $kit/lef/fakeram_*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible $::env(PICTURE_POWER)
gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_POWER)
save_image -resolution 0.05 $::env(PICTURE_PNG)
