# Abstract, timing view and parasitics of a routed partition, one corner a session

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Each view comes from a session with its own corner alone and without port
# drivers. With several corners loaded the fast view takes the slow
# clock-to-output, and a driver would count into every arc.
set lib_corner $::env(LIB_CORNER)
set timing_corners [list $lib_corner]
set ::no_port_drivers 1
set ::clock_tree_built 1
load_stage final.odb

# The abstract is written before extraction, which drops the router's patches.
if {$lib_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $results $design.lef]
}

set view ${design}_$::env(VIEW_NAME)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $results $view.spef]
read_spef [file join $results $view.spef]
report_slack views_$::env(VIEW_NAME) extracted
write_timing_model -library_name $view [file join $results $view.lib]
