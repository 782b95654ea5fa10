# ============================================================================
# modes.tcl : one scene listed while a scene's constraints are read
# ============================================================================

# The layout tool's reference register for port budgets is chosen over every
# scene that knows the clock, so the scenes of one corner would get a
# register picked for all corners. While a scene's constraints are read,
# the session lists that scene alone.
proc read_scene_sdc {scene sdc} {
  rename ::sta::scenes ::sta::every_scene
  proc ::sta::scenes {} [list return [list [sta::find_scene $scene]]]
  set status [catch {read_sdc $sdc} message options]
  rename ::sta::scenes {}
  rename ::sta::every_scene ::sta::scenes
  return -options $options $message
}
