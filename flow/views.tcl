# Abstract and timing view of a placed partition, one corner a session

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Each view comes from a session with its own corner alone and without port
# drivers. With several corners loaded the fast view takes the slow
# clock-to-output, and a driver would count into every arc.
set lib_corner $::env(LIB_CORNER)
set ::no_port_drivers 1
load_stage 5_detail_place.odb

estimate_parasitics -placement
write_timing_model -library_name ${design}_$::env(VIEW_NAME) \
  [file join $results ${design}_$::env(VIEW_NAME).lib]
if {$lib_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $results $design.lef]
}
