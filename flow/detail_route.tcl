# Detailed routing

source [file join [file dirname [file normalize [info script]]] common.tcl]
set ::clock_tree_built 1
# Power recovery on the routed wires repairs hold too, at the repair corners.
if {[recover_power_wanted routed] || [info exists signoff_repair_margins]} {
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
# Repair on sign-off's parasitics, where the level asks for it
# The router's own extraction reads the top's long nets faster than sign-off's
# extractor does (run records flat-2 and top-1), so the routed level is
# extracted in OpenROAD, as sign-off and the flat timing check do, and the
# last setup and hold misses are repaired on those parasitics. The changed
# nets are routed again.
if {[info exists signoff_repair_margins]} {
  lassign $signoff_repair_margins setup_floor hold_floor
  set def_file [file join $results 8_repair_start.def]
  set spef_file [file join $results 8_repair_start.spef]
  write_def $def_file
  set lefs [concat $platform/lef/asap7_tech_1x_201209.lef \
    [lmap flavour {R L SL} {file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef}] \
    $platform/lef/fakeram7_128x64.lef $::env(ADDITIONAL_LEFS)]
  set extractor [file join [file dirname $flow_dir] scripts flat_extract.tcl]
  exec env PLATFORM_DIR=$platform LEF_FILES=$lefs DEF_FILE=$def_file SPEF_FILE=$spef_file \
    openroad -no_init -no_splash -exit $extractor > [file join $results 8_repair_extract.log] 2>@1
  read_spef $spef_file
  report_slack 8_repair_start extracted
  global_route -start_incremental
  repair_setup -setup_margin $setup_floor

  # Input chains behind hold cells
  # Setup repair may not size the delay cells (the platform bars them), so an
  # input of input_hold_trim whose setup stays under its aim keeps the hold
  # cells of the clock-tree stage. The slowest of them is sized down a step at
  # a time while hold at FF keeps hold_floor plus the given room.
  if {[info exists input_hold_trim]} {
    lassign $input_hold_trim patterns setup_aim hold_room
    set block [ord::get_db_block]
    set trimmed 0
    foreach port [get_ports $patterns] {
      set chain {}
      set net [[$block findBTerm [get_full_name $port]] getNet]
      while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} break
        if {[regexp {^HB} $master]} {
          lappend chain $inst
        }
        set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
      }
      if {![llength [find_timing_paths -from $port -path_delay max -corner SS]]} {
        error "hold cells: no timed path from [get_full_name $port]"
      }
      while 1 {
        set setup [get_property [lindex [find_timing_paths -from $port -path_delay max -corner SS] 0] slack]
        if {$setup >= $setup_aim} break
        set slowest ""
        foreach inst $chain {
          regexp {^HB(\d)} [[$inst getMaster] getName] - step
          if {$step > 1 && ($slowest eq "" || $step > $slowest_step)} {
            set slowest $inst
            set slowest_step $step
          }
        }
        if {$slowest eq ""} break
        set old [[$slowest getMaster] getName]
        set new [regsub {^HB\d} $old "HB[expr {$slowest_step - 1}]"]
        replace_cell [$slowest getName] $new
        set hold [get_property [lindex [find_timing_paths -from $port -path_delay min -corner FF] 0] slack]
        if {$hold < $hold_floor + $hold_room} {
          replace_cell [$slowest getName] $old
          break
        }
        incr trimmed
      }
    }
    puts "hold cells: $trimmed sized down on the chains of $patterns"
  }

  # The router's hold repair also pads ends that meet its margin: on one top
  # it put 794 delay cells on 400 sample inputs to mend 7 ends. Here only the
  # ends below the margin get a delay cell each, in rounds.
  for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_floor \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} break
    foreach end $ends {
      insert_buffer -buffer_cell $hold_pad_cell -load_pins [get_property $end endpoint]
    }
    puts "hold: round $round padded [llength $ends] ends below $hold_floor ps"
  }
  if {[llength $ends]} {
    puts "hold: [llength $ends] ends still below $hold_floor ps after three rounds"
  }
  repair_limits
  join_groups
  detailed_placement
  global_route -end_incremental
  global_connect
  detailed_route -output_drc [file join $results 8_route_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -verbose 1
}
save_stage 8_detail_route
