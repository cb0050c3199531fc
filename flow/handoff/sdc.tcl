# Stand-alone constraints of one mode, written from the project's SDC on a routed database

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] parasitics.tcl]

# The port budgets count from the registers' mean clock arrival, so the SDC is read once the
# extracted wires of every corner are in. One reference pin then serves all three corners.
set timing_corners {SS TT FF}
set ::clock_tree_built 1
read_views
read_db $::env(HANDOFF_DB)
foreach corner $timing_corners {
  read_parasitics [file join $::env(HANDOFF_PARASITICS) $corner.spef] -corner $corner
}
read_constraints

set written $::env(HANDOFF_OUT).tmp
write_sdc -digits 3 $written
set stream [open $written]
set body [read $stream]
close $stream
file delete $written

# The file names its units, because the writer uses those of the first library read.
set time_unit [dict get {1e-12 ps 1e-09 ns} [format %.0e [sta::unit_scale time]]]
set capacitance_unit [dict get {1e-15 fF 1e-12 pF} [format %.0e [sta::unit_scale capacitance]]]

set stream [open $::env(HANDOFF_OUT) w]
puts $stream "# $design, from $::env(SDC_FILE) on $::env(HANDOFF_DB), written by flow/handoff/sdc.tcl"
puts $stream "set_units -time $time_unit -capacitance $capacitance_unit"
puts $stream $body
close $stream
