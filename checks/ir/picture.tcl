# ============================================================================
# picture.tcl : drop heat maps of the solved grid
# ============================================================================

# Runs inside the GUI that 'gui::show' starts headless, after both nets are
# solved. One picture of each net and layer, named NET_LAYER.png.
proc draw_drop_maps {out nets layers bin width} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area  [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
                  [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]

  # Macros and partitions stay as outlines with their names
  foreach control {"Layers/*" "Nets/*" "Instances/StdCells/*" "Instances/Physical/*"
                   "Misc/Instances/Pins" "Misc/Instances/Blockages" "Misc/Scale bar"} {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Heat Maps/IR Drop" visible true

  gui::set_heatmap IRDrop GridX $bin
  gui::set_heatmap IRDrop GridY $bin
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop ShowNumbers 0
  gui::set_heatmap IRDrop LogScale 0

  foreach net $nets {
    foreach layer $layers {
      gui::set_heatmap IRDrop Net $net
      gui::set_heatmap IRDrop Layer $layer
      gui::set_heatmap IRDrop rebuild
      save_image -area $area -width $width [file join $out ${net}_$layer.png]
    }
  }
}
