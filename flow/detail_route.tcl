# Detailed routing

source [file join [file dirname [file normalize [info script]]] common.tcl]
set ::clock_tree_built 1
load_stage 7_global_route.odb

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $results 8_route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1
save_stage 8_detail_route
