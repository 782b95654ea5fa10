# ============================================================================
# picture.tcl : layout picture of a saved stage
# ============================================================================

set kit $::env(FLOW_KIT)
read_lef $kit/lef/asap7_tech_1x.lef
foreach lef [glob $kit/lef/asap7sc7p5t_*.lef $kit/lef/fakeram_*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The straps on M5 and M6 hide the cells, so they are drawn only on request
set layers {M1 M2 M3 M4}
if {$::env(PICTURE_POWER)} {
  lappend layers M5 M6
}
gui::set_display_controls "Layers/*" visible false
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_PNG)
