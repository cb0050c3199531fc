# Global routing, timing repair on its estimates, and antennas

source [file join [file dirname [file normalize [info script]]] common.tcl]
set timing_corners $repair_corners
set ::clock_tree_built 1
load_stage 6_cts.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file [file join $results 7_congestion.rpt] -verbose
report_slack 7_global_route_start -global_routing

# Repair
global_route -start_incremental
repair_limits
repair_setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_limits
join_groups
detailed_placement
global_route -end_incremental
global_connect

# Antennas
# ASAP7's technology LEF has no antenna rules, so the check finds nothing
# there. A kit with rules repairs with its diode cell.
set antenna_faults [check_antennas -report_file [file join $results 7_antenna.rpt]]
puts "antennas: $antenna_faults nets break the rules"
if {$antenna_faults} {
  if {$antenna_diode eq ""} {
    error "antennas: $antenna_faults nets break the rules and the settings name no diode cell"
  }
  repair_antennas $antenna_diode -ratio_margin 10
  global_connect
  set antenna_faults [check_antennas]
  if {$antenna_faults} {
    error "antennas: $antenna_faults nets still break the rules after repair"
  }
}

check_placement -verbose
check_macros
check_supplies
report_slack 7_global_route -global_routing
save_stage 7_global_route
