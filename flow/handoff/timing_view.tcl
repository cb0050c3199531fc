# Timing view of a routed top, one corner a session

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] parasitics.tcl]

# As for the partition's views: the corner alone and no port drivers. With
# several corners loaded the fast view takes the slow clock-to-output, and a
# driver would count into every arc.
set lib_corner $::env(LIB_CORNER)
set timing_corners [list $lib_corner]
set ::no_port_drivers 1
set ::clock_tree_built 1
read_views
read_db $::env(HANDOFF_DB)
read_constraints

# The sign-off run's parasitics of this corner
read_parasitics [file join $::env(HANDOFF_PARASITICS) $lib_corner.spef]
set view $::env(HANDOFF_VIEW)
report_slack $view extracted
write_timing_model -library_name $view $::env(HANDOFF_OUT)
