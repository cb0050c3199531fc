# Detailed routing

source [file join [file dirname [file normalize [info script]]] common.tcl]
set ::clock_tree_built 1
# Power recovery on the routed wires repairs hold too, at the repair corners.
if {[recover_power_wanted routed]} {
  set timing_corners $repair_corners
}
load_stage 7_global_route.odb

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $results 8_route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1

# Power recovery on the extracted wires, where the level asks for it: cells are
# sized in place, hold and limits repaired behind it, and the nets that
# changed are routed again.
if {[recover_power_wanted routed]} {
  extract_routed 8_recovery_start
  report_slack 8_recovery_start extracted
  global_route -start_incremental
  recover_power routed {*}$recover_power_routed_options
  # On extracted wires hold repair also pads the ends that meet its margin
  # narrowly (543 hold buffers in a trial at 950 MHz, where recovery took the
  # worst hold from 9.8 to 9.4 ps), so it runs only below the margin that the
  # extracted wires need (recover_power_hold_margin_routed).
  if {[worst_slack -min] < $recover_power_hold_margin_routed} {
    repair_timing -hold -hold_margin $recover_power_hold_margin_routed
  }
  repair_limits
  join_groups
  detailed_placement
  global_route -end_incremental
  global_connect
  detailed_route -output_drc [file join $results 8_route_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -verbose 1
  extract_routed 8_recovery
  report_slack 8_recovery extracted
}
save_stage 8_detail_route
