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
set setup_options {}
if {[info exists global_route_keeps_buffers] && $global_route_keeps_buffers} {
  lappend setup_options -skip_buffer_removal
}
repair_setup -setup_margin $setup_margin {*}$setup_options

# Spare setup slack back for power, where the level asks for it (settings)
set recovery_options {}
if {[info exists recover_power_global_route_options]} {
  set recovery_options $recover_power_global_route_options
}
recover_power global_route {*}$recovery_options

# Hold repair also pads ends that already meet its margin. The buffer chains
# of the level's unpadded_inputs are held through it wherever their paths meet
# the margin at every corner.
set held {}
if {[info exists unpadded_inputs]} {
  set ports [get_ports -quiet $unpadded_inputs]
  if {![llength $ports]} {
    error "hold repair: unpadded_inputs ($unpadded_inputs) matches no port"
  }
  set block [ord::get_db_block]
  set open 0
  foreach port $ports {
    set slacks [lmap path [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
      get_property $path slack
    }]
    if {![llength $slacks] || [tcl::mathfunc::min {*}$slacks] < $hold_margin} {
      incr open
      continue
    }
    set pending [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[$net isDoNotTouch]} continue
      $net setDoNotTouch 1
      lappend held $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        lappend held $inst
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      }
    }
  }
  puts "hold repair: [expr {[llength $ports] - $open}] of [llength $ports] unpadded inputs meet the margin, [llength $held] nets and cells held"
}
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
  $object setDoNotTouch 0
}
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
