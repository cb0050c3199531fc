# Filler, final checks, final database, DEF and netlist

source [file join [file dirname [file normalize [info script]]] common.tcl]
set timing_corners $repair_corners
set ::clock_tree_built 1
load_stage 8_detail_route.odb

# Every row is filled around the taps, because the well and implant layers
# must run through.
filler_placement $filler_masters
global_connect
check_placement -verbose
check_macros
check_supplies

# Router rule check on the filled layout
set drc_report [file join $results 9_finish_drc.rpt]
file delete -force $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
  error "route check: no report at $drc_report"
}
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "route check: $violations violations"
set report [open [file join $results 9_finish.route.txt] w]
puts $report "violations $violations"
close $report
if {$violations > $route_violation_limit} {
  error "route check: $violations violations, over the limit of $route_violation_limit"
}

# The database and the DEF are written before any extraction, which drops
# the router's patches.
write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog [file join $results final.v]

# Slack on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $results final.spef]
read_spef [file join $results final.spef]
report_clock_skew
report_slack 9_finish extracted

# Slew and load limits on extracted wires
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set failing [regexp -all -line {\(VIOLATED\)} $limits]
puts $limits
puts "limits: $failing pins over their slew or capacitance limit"
