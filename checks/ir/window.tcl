# ============================================================================
# window.tcl : workload window toggle counts from two traces
# ============================================================================

lassign $argv start_path end_path out_path
source checks/ir/settings.tcl
source checks/ir/activity.tcl

if {[catch {write_window $start_path $end_path $ir(saif_scope) $out_path} message]} {
  puts "ir: FAIL workload window: $message"
  exit 1
}
puts "ir: workload window written to $out_path"
