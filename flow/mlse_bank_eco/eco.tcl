# ECO revision of the top on the base's routed database, one step a session (ECO_STEP)

source [file join [file dirname [file normalize [info script]]] .. common.tcl]
set timing_corners $repair_corners
set ::clock_tree_built 1
set step $::env(ECO_STEP)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1} {
    error "eco: [$inst getName] has [llength $inputs] signal inputs, not one"
  }
  return [lindex $inputs 0]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] drives nothing"
}

proc eco_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $::eco_ports {
      if {[string match $pattern [$bterm getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# Cells between a port and the register that drives it, port side first. Repair may have
# sized an inverter of the chain to one of the kit's CKINV cells.
proc chain_of {bterm} {
  set net [$bterm getNet]
  set cells {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "eco: no driver on [$net getName] behind port [$bterm getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} break
    lappend cells $inst
    set net [[input_of $inst] getNet]
  }
  return [list $cells $inst]
}

# Every net of the clock networks and every cell that drives one is
# dont_touch, so that no repair or legalization touches the tree. The
# networks are traced from the clock ports through repeaters and clock gates.
proc hold_clock_tree {} {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend pending [[$block findBTerm [get_full_name $port]] getNet]
    }
  }
  set nets 0
  set cells 0
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    $net setDoNotTouch 1
    incr nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]]} continue
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
      }
      incr cells
      set output [output_of $inst]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  set typed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $seen [$net getName]]} {
      incr typed
    }
  }
  if {$typed} {
    error "clock tree: $typed clock nets lie outside the networks traced from the clock ports"
  }
  puts "clock tree: $nets nets and $cells cells held as built"
}

# Worst setup slack at the slow corner, or hold slack at the fast one, of
# the paths to or from some ports
proc worst_port_slack {ports {direction to} {delay max}} {
  set corner [expr {$delay eq "max" ? "SS" : "FF"}]
  set worst ""
  foreach path [find_timing_paths -$direction $ports -path_delay $delay -corner $corner \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no timed path $direction [get_full_name [lindex $ports 0]]"
  }
  return $worst
}

# Port paths by partition
proc report_ports {stage} {
  set report [open [file join $::results $stage.ports.txt] w]
  for {set index 0} {$index < $::partition_count} {incr index} {
    set ports [get_ports [list dec_valid_$index dec_symbols_${index}*]]
    set line [format "ports after %s: decisions of partition %d, worst setup slack %.1f ps at SS, hold %.1f ps at FF" \
      $stage $index [worst_port_slack $ports] [worst_port_slack $ports to min]]
    puts $line
    puts $report $line
  }
  set slack [worst_port_slack [get_ports est_ready]]
  set line [format "ports after %s: est_ready, worst setup slack %.1f ps at SS" $stage $slack]
  puts $line
  puts $report $line
  set slack [worst_port_slack [get_ports {eq_* est_valid est_subcarrier* est_power*}] from]
  set line [format "ports after %s: eq_* and est_* inputs, worst setup slack %.1f ps at SS" $stage $slack]
  puts $line
  puts $report $line
  close $report
}

# Pins
# The decision pins go to the east edge in the settings' order, from the
# south-east corner northward, on the pin layer's tracks at the settings'
# spacing.
if {$step eq "pins"} {
  read_views
  read_db $::env(ECO_START)
  read_constraints
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  hold_clock_tree
  remove_fillers

  set ordered {}
  foreach pattern $pin_order_east {
    set names [lmap bterm [$block getBTerms] {expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}]
    if {![llength $names]} {
      error "pins: $pattern matches no port"
    }
    lappend ordered {*}[lsort -dictionary $names]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $pins_east {
      if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
        error "pins: $name belongs on the east edge but has no place in the order"
      }
    }
  }
  if {[llength $ordered] != [llength [lsort -unique $ordered]]} {
    error "pins: a port appears twice in the east order"
  }

  set layer [[ord::get_db_tech] findLayer $pin_layer_east_west]
  set tracks [lsort -integer [[$block findTrackGrid $layer] getGridY]]
  set first [lsearch -bisect -integer $tracks [expr {round($east_pin_first_y * $dbu) - 1}]]
  incr first
  set x [expr {([[$block getDieArea] xMax] - 42) / double($dbu)}]
  set index $first
  foreach name $ordered {
    if {$index >= [llength $tracks]} {
      error "pins: the east edge has no track left for $name"
    }
    set y [expr {[lindex $tracks $index] / double($dbu)}]
    place_pin -pin_name $name -layer $pin_layer_east_west -location [list $x $y] -pin_size {0.084 0.024}
    incr index $east_pin_pitch_tracks
  }
  set top [expr {[lindex $tracks [expr {$index - $east_pin_pitch_tracks}]] / double($dbu)}]
  puts [format "pins: %d decision pins on the east edge from y %.3f to %.3f um" [llength $ordered] \
    [expr {[lindex $tracks $first] / double($dbu)}] $top]

  # The port timing of the base layout with the pins moved and nothing
  # repaired, on placement estimates.
  estimate_parasitics -placement
  report_ports eco_1_pins
  save_stage eco_1_pins
}

# Repair
# Buffers between each far collection stage and its port that serve no
# other load are removed, the port buffer goes to the new pin and the
# stage's inverter beside its driver. Then only the nets of those chains
# are repaired, with every other cell and net held.
if {$step eq "repair"} {
  load_stage eco_1_pins.odb
  set block [ord::get_db_block]
  hold_clock_tree
  if {[info exists eco_noise_cures]} {
    noise_cures $eco_noise_cures
  }

  set start {}
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Chains
  set removed 0
  set moved {}
  set ungrouped 0
  foreach bterm [eco_ports] {
    lassign [chain_of $bterm] cells stage
    set pattern [string map {%d *} $far_stage_pattern]
    if {![string match $pattern [$stage getName]]} {
      error "eco: port [$bterm getName] is driven from [$stage getName], not from a far collection stage"
    }
    set port_buffer [lindex $cells 0]
    if {[regexp {^(INV|CKINV)} [[$port_buffer getMaster] getName]]} {
      error "eco: port [$bterm getName] has an inverter, not a buffer, at its pin"
    }
    foreach cell [lrange $cells 1 end] {
      if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} continue
      set out_net [[output_of $cell] getNet]
      if {[llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]]} continue
      set in_net [[input_of $cell] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $cell} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out_net
      incr removed
    }

    lassign [chain_of $bterm] cells stage
    foreach cell [lrange $cells 1 end] {
      if {![regexp {^(INV|CKINV)} [[$cell getMaster] getName]]} continue
      set driver [[driver_of [[input_of $cell] getNet]] getInst]
      $cell setLocation {*}[$driver getLocation]
      lappend moved [$cell getName]
    }

    set pin [lindex [$bterm getBPins] 0]
    set pin_y [[$pin getBBox] yMin]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {[$core xMax] - 2 * [[$port_buffer getMaster] getWidth]}]
    $port_buffer setLocation $x $y
    # A port buffer that had joined its stage's group would be legalized
    # back into the stage's box, up to 100 um from its pin.
    if {[$port_buffer getGroup] ne "NULL"} {
      [$port_buffer getGroup] removeInst $port_buffer
      incr ungrouped
    }
    lappend moved [$port_buffer getName]
  }
  puts "eco: $removed buffers removed from the decision paths, [llength $moved] cells moved by hand,\
    $ungrouped port buffers taken out of a far stage's group"

  # Nets and cells open to repair
  set open_nets {}
  set open_cells {}
  foreach bterm [eco_ports] {
    lassign [chain_of $bterm] cells stage
    set net [$bterm getNet]
    dict set open_nets [$net getName] 1
    foreach cell $cells {
      dict set open_cells [$cell getName] 1
      dict set open_nets [[[input_of $cell] getNet] getName] 1
    }
  }
  set chain_nets [dict keys $open_nets]
  set pending {}
  foreach bterm [$block getBTerms] {
    foreach pattern $eco_inputs {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
        break
      }
    }
  }
  # Inputs of eco_tight_inputs are opened only where their paths come within
  # eco_tight_margin of the clock, so that sizing leaves the others alone.
  set tight_inputs [expr {[info exists ::eco_tight_inputs] ? $::eco_tight_inputs : {}}]
  if {[llength $tight_inputs]} {
    estimate_parasitics -placement
    set tight 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getNet] eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
      foreach pattern $tight_inputs {
        if {![string match $pattern [$bterm getName]]} continue
        set port [get_ports [$bterm getName]]
        if {[llength [find_timing_paths -from $port -path_delay max -corner SS]]
            && [worst_port_slack $port from] < $::eco_tight_margin} {
          lappend pending [$bterm getNet]
          incr tight
        }
        break
      }
    }
    puts "eco: $tight inputs of [join $tight_inputs { }] within $::eco_tight_margin ps of the clock open to repair"
  }
  set input_nets 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $open_nets [$net getName]]} continue
    dict set open_nets [$net getName] 1
    incr input_nets
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$cell getMaster] getName]]} continue
      dict set open_cells [$cell getName] 1
      lappend pending [[output_of $cell] getNet]
    }
  }
  set wires 0
  foreach name $chain_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $open_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $open_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "eco: [dict size $open_nets] nets ($input_nets behind the inputs) and [dict size $open_cells] cells open to repair,\
    $wires old wires removed"

  # Repair with everything else held. Moves of existing cells, rebuilt
  # logic, removed buffers, register copies and the last steps that change
  # the clock tree are all left out, because the ECO may only add, move and
  # size cells on these nets.
  estimate_parasitics -placement
  repair_design
  set options {-skip_cell_moves -skip_placing_again -skip_last_gasp -skip_gate_cloning -skip_remap -skip_buffer_removal
    -copy_registers off}
  repair_timing -setup -setup_margin $eco_setup_margin {*}$options
  repair_timing -hold -hold_margin $hold_margin {*}$options
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin {*}$options

  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  hold_clock_tree

  # Only new, moved and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || $name in $moved} continue
    lassign [dict get $start $name] location master
    if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  check_macros
  check_supplies

  # What the ECO changed
  set added {}
  set moved_cells {}
  set resized {}
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $start $name] location master
    if {$location ne [$inst getLocation]} {
      lappend moved_cells $name
    }
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  set gone [lmap name [dict keys $start] {expr {[dict exists $present $name] ? [continue] : $name}}]
  set report [open [file join $results eco_2_repair.changes.txt] w]
  foreach {kind names} [list added $added removed $gone moved $moved_cells resized $resized] {
    foreach name [lsort $names] {
      puts $report "$kind $name"
    }
  }
  close $report
  set total [expr {[llength $added] + [llength $moved_cells] + [llength $resized]}]
  puts "eco: [llength $added] cells added, [llength $gone] removed, [llength $moved_cells] moved, [llength $resized] resized ($total added, moved or resized)"
  if {$total > $eco_cell_limit} {
    error "eco: $total cells added, moved or resized, over the limit of $eco_cell_limit"
  }

  # Wires of every net on a changed cell go, so that the router draws them anew.
  set wires 0
  foreach name [concat $added $moved_cells $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
      }
    }
  }
  puts "eco: $wires more wires removed on the nets of changed cells"
  noise_cures

  estimate_parasitics -placement
  report_ports eco_2_repair
  report_slack eco_2_repair
  save_stage eco_2_repair
}

# Global routes
# The changed nets are routed again in one incremental session, and the
# crossing of the south strip's east end and the east gap is counted before
# any detailed route.
if {$step eq "global_route"} {
  load_stage eco_2_repair.odb
  set block [ord::get_db_block]

  # The base's congestion markers would stand in this route's report.
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file [file join $results 7_congestion.rpt] -verbose

  # The strip's east end is cut by a line along the last partition's east
  # edge, from the die's south edge up to the partition, and the east gap by
  # a line across it one gcell above the partition's south edge.
  set edge_x 0
  foreach inst [$block getInsts] {
    if {[string match $partition_pattern [$inst getName]] && [[$inst getBBox] xMax] > $edge_x} {
      set edge_x [[$inst getBBox] xMax]
      set floor_y [[$inst getBBox] yMin]
    }
  }
  set rows [[$block getGCellGrid] getGridY]
  set cut_y [lindex $rows [lsearch -bisect -integer $rows $floor_y]+1]
  set die [$block getDieArea]
  set decisions {}
  foreach bterm [eco_ports] {
    lassign [chain_of $bterm] cells stage
    dict set decisions [[$bterm getNet] getName] 1
    foreach cell $cells {
      dict set decisions [[[input_of $cell] getNet] getName] 1
    }
  }
  set report [open [file join $results 7_east_crossings.txt] w]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set crossing 0
    set ours 0
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $layer} continue
        set box [$guide getBox]
        if {($horizontal && [$box xMin] < $edge_x && [$box xMax] > $edge_x && [$box yMin] < $floor_y)
            || (!$horizontal && [$box xMax] > $edge_x && [$box yMin] < $cut_y && [$box yMax] > $cut_y)} {
          incr crossing
          incr ours [dict exists $decisions [$net getName]]
          break
        }
      }
    }
    set tracks [expr {$horizontal ? ($floor_y - [$die yMin]) / [$layer getPitchY] : ([$die xMax] - $edge_x) / [$layer getPitchX]}]
    set line [format "east crossing %s %s: %d nets, %d of them decision paths, over %d tracks (%.0f%%)" \
      [$layer getName] [expr {$horizontal ? "strip" : "gap"}] $crossing $ours $tracks [expr {100.0 * $crossing / $tracks}]]
    puts $line
    puts $report $line
  }
  close $report

  set antenna_faults [check_antennas -report_file [file join $results 7_antenna.rpt]]
  puts "antennas: $antenna_faults nets break the rules"
  if {$antenna_faults} {
    error "antennas: $antenna_faults nets break the rules"
  }
  check_placement -verbose
  check_macros
  check_supplies
  estimate_parasitics -global_routing
  report_ports 7_global_route
  report_slack 7_global_route -global_routing
  save_stage 7_global_route
}

# Port timing of the finished layout on the finish stage's extracted wires
if {$step eq "report"} {
  load_stage final.odb
  read_spef [file join $results final.spef]
  report_ports final
}
