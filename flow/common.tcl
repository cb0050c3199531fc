# Views, stage databases and the checks that every stage runs

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
file mkdir $results

# LAYOUT_SETTINGS can point at a trial copy of the level's settings.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
} else {
  source [file join $flow_dir $design settings.tcl]
}
set_thread_count $::env(NUM_CORES)

# Procedures that hold the router's own commands, from the make include
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# A stage that repairs at several corners names them in timing_corners.
# Each corner can take its own views of a hardened block
# (ADDITIONAL_LIBS_CORNER), and the SRAM's typical view serves every corner.
proc read_views {} {
  global platform lib_corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef [concat [glob $platform/lef/fakeram7_128x64.lef] $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  if {![info exists ::timing_corners]} {
    set ::timing_corners [list $lib_corner]
  }
  set corners $::timing_corners
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    # The kit holds a later copy of one fast library beside the 2021 set, so
    # only the 2021 and 2022 releases are read.
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2\[12\]????.lib*] {
      read_liberty {*}$options $lib
    }
    set block_libs $::env(ADDITIONAL_LIBS)
    if {[info exists ::env(ADDITIONAL_LIBS_$corner)]} {
      set block_libs $::env(ADDITIONAL_LIBS_$corner)
    }
    foreach lib [concat [glob $platform/lib/NLDM/fakeram7_128x64.lib] $block_libs] {
      read_liberty {*}$options $lib
    }
  }
}

# Every SDC warning stops the run, because a name that matches nothing
# silently drops its constraint. With slow and fast corners together, the
# timer warns that a few XOR and XNOR cells have arcs of other conditions at
# the fast corner (STA-1122). Each corner is timed alone at sign-off, so that
# warning alone may stand.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set problems [regexp -all -line {^\[(WARNING|ERROR)} $messages]
  if {[llength $::timing_corners] > 1} {
    incr problems -[regexp -all -line {^\[WARNING STA-1122\]} $messages]
  }
  if {$problems} {
    error "constraints: $problems warnings while reading $::env(SDC_FILE)"
  }
  source $::platform/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  # From the clock tree on (the tree's stage sets past_placement before it loads the placed
  # database, later stages set clock_tree_built), a level may price its wires as its extraction
  # rules foretell them (estimates_from_rules in its settings). The router's own command for that
  # stands in the hook file that the make include names (PNR_HOOKS); without it such a level stops.
  set after_placement [expr {[info exists ::past_placement]
    || ([info exists ::clock_tree_built] && $::clock_tree_built)}]
  if {[info exists ::estimates_from_rules] && $::estimates_from_rules && $after_placement} {
    if {[info commands estimate_by_extraction_rules] eq ""} {
      error "estimates: the settings ask for estimates by the extraction rules, and no hook file gives them"
    }
    estimate_by_extraction_rules $::platform/rcx_patterns.rules
  }
  check_constraints
}

# An input port that drives nothing (bits of a bus that the logic ignores)
# is reported as an unconstrained endpoint, which may stand.
proc unloaded_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

# Raw asynchronous inputs that the SDC bounds by set_max_delay alone have no
# arrival for the timer, so their own port and the first flops they reach are
# the only other findings of check_setup that may stand.
proc check_constraints {} {
  global async_inputs
  with_output_to_variable report {check_setup -verbose}
  set kind ""
  set faults {}
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $::timing_corners] > 1 && [string match {\[WARNING STA-1122\]*} $line]} continue
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} continue
    set name [string trim $line]
    if {$kind in {"input port missing set_input_delay" "input ports missing set_input_delay"}
        && $name in $async_inputs} continue
    if {$kind in {"unconstrained endpoint" "unconstrained endpoints"} && [unloaded_input $name]} continue
    if {$kind in {"unconstrained endpoint" "unconstrained endpoints"} && [llength $async_inputs]} {
      set starts [lmap pin [get_fanin -to [get_pins $name] -startpoints_only] {get_full_name $pin}]
      if {[llength $starts] && [llength [lmap start $starts {expr {$start in $async_inputs ? [continue] : $start}}]] == 0} continue
    }
    lappend faults [expr {$kind eq "" ? $line : "$kind: $name"}]
  }
  if {[llength $faults]} {
    puts $report
    error "constraints: check_setup is not clean ([lindex $faults 0])"
  }
}

# Buffers that port buffering, the tree builder or repair put down in a
# placement region are not members of its group, so legalizing pushes them
# out of the fence, where they crowd its edge. A repeater outside every group
# that lies in a region, or within group_reach microns of one (port buffers
# start at their pin, and the tree builder legalizes its own buffers), joins
# that region's group when more than half of the cells on its nets are members.
proc join_groups {} {
  set block [ord::get_db_block]
  if {![llength [$block getGroups]]} {
    return
  }
  set reach [expr {round($::group_reach * [$block getDbUnitsPerMicron])}]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set near {}
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] - $reach && $x < [$box xMax] + $reach
            && $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach} {
          lappend near {*}[lmap group [$region getGroups] {$group getName}]
        }
      }
    }
    if {![llength $near]} continue
    set votes {}
    set cells 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        incr cells
        set group [$cell getGroup]
        if {$group ne "NULL"} {
          dict incr votes [$group getName]
        }
      }
    }
    dict for {name count} $votes {
      if {$name in $near && 2 * $count > $cells} {
        [$block findGroup $name] addInst $inst
        incr joined
        break
      }
    }
  }
  puts "regions: $joined repeaters joined the group of their cells"
}

# Ports held constant by case analysis (the scan enable) leave their nets
# without slew for the timer, so repair would pass over them, while sign-off
# judges their slew all the same. A level that names them in case_ports has
# its limits repaired with those ports free, and its constraints read again.
proc repair_limits {} {
  if {![info exists ::case_ports]} {
    repair_design
    return
  }
  foreach port $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  read_constraints
}

# Setup repair takes none of the cells that the level names in
# setup_repair_dont_use (the hold cells, HB*, in the faster grade's
# partition); hold repair still does. The stages before the clock tree repair
# setup and limits alone, and bar the cells from their start, since
# timing-driven placement repairs too. The later stages bar them around each
# setup repair.
set ::setup_cells_barred 0
proc setup_repair_cells {} {
  set cells {}
  if {![info exists ::setup_repair_dont_use]} {
    return $cells
  }
  foreach pattern $::setup_repair_dont_use {
    set matched [get_lib_cells -quiet */$pattern]
    if {![llength $matched]} {
      error "setup repair: no library cell matches $pattern"
    }
    lappend cells {*}$matched
  }
  return $cells
}

proc bar_setup_repair_cells {} {
  set cells [setup_repair_cells]
  if {[llength $cells]} {
    set_dont_use $cells
    set ::setup_cells_barred 1
    puts "setup repair: [llength $cells] library cells barred ($::setup_repair_dont_use)"
  }
}

proc repair_setup {args} {
  if {$::setup_cells_barred} {
    repair_timing -setup {*}$args
    return
  }
  set cells [setup_repair_cells]
  if {[llength $cells]} {
    set_dont_use $cells
  }
  repair_timing -setup {*}$args
  if {[llength $cells]} {
    unset_dont_use $cells
  }
}

# Power recovery
# A level that sets recover_power_percent above 0 gives spare setup slack back
# for power after the repair of a stage (STAGE is global_route or routed):
# repair_timing -recover_power sizes cells down and to a higher threshold
# voltage on the paths with slack, and keeps recover_power_margin_STAGE (ps,
# at the repair corners) in hand. Cells on the paths from the data inputs and
# to the outputs are held as they are, because the level above times those
# paths through the timing views, and the inputs' hold cells stay too. The
# summary line compares cells, area and worst slacks before and after.
proc recover_power_wanted {stage} {
  expr {[info exists ::recover_power_percent] && $::recover_power_percent > 0
    && [info exists ::recover_power_margin_$stage]}
}

proc port_path_cells {} {
  set cells {}
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells -flat] \
                  [get_fanin -to [all_outputs] -only_cells -flat]] {
    if {[get_full_name $cell] ne ""} {
      dict set cells [get_full_name $cell] $cell
    }
  }
  return [dict values $cells]
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    dict set masters [$inst getName] $master
  }
  return $masters
}

proc recover_power {stage args} {
  if {![recover_power_wanted $stage]} {
    return
  }
  set margin [set ::recover_power_margin_$stage]
  set held [port_path_cells]
  set before [cell_masters]
  set setup_before [worst_slack -max]
  set hold_before [worst_slack -min]
  # Hold cells stay out of it as out of setup repair (setup_repair_dont_use).
  set barred [expr {$::setup_cells_barred ? {} : [setup_repair_cells]}]
  if {[llength $barred]} {
    set_dont_use $barred
  }
  set_dont_touch $held
  # The repair is taken back whole (RSZ-9930) when its last step leaves an end
  # a few tenths of a ps under the margin. A run that changed nothing is then
  # tried again at a margin recover_power_retry_step higher, up to
  # recover_power_retries times: more slack kept, never less.
  set tries [expr {[info exists ::recover_power_retries] ? $::recover_power_retries : 0}]
  while 1 {
    repair_timing -recover_power $::recover_power_percent -setup_margin $margin {*}$args
    if {$tries <= 0 || [cell_masters] ne $before} break
    incr tries -1
    set margin [expr {$margin + $::recover_power_retry_step}]
    puts "power recovery: $stage changed nothing, tried again at $margin ps"
  }
  unset_dont_touch $held
  if {[llength $barred]} {
    unset_dont_use $barred
  }
  set after [cell_masters]
  set resized 0
  set smaller 0
  set vt 0
  set area_before 0
  set area_after 0
  dict for {name master} $before {
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
    if {![dict exists $after $name]} continue
    set new [dict get $after $name]
    if {$new eq $master} continue
    incr resized
    if {[$new getWidth] < [$master getWidth]} {
      incr smaller
    }
    if {[regsub {_ASAP7_75t_\w+$} [$new getName] {}] eq [regsub {_ASAP7_75t_\w+$} [$master getName] {}]} {
      incr vt
    }
  }
  dict for {name master} $after {
    set area_after [expr {$area_after + [$master getWidth] * [$master getHeight]}]
  }
  set removed [llength [lmap name [dict keys $before] {expr {[dict exists $after $name] ? [continue] : $name}}]]
  set added [llength [lmap name [dict keys $after] {expr {[dict exists $before $name] ? [continue] : $name}}]]
  set um2 [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  puts [format "power recovery: %s at %s%% of paths, %s ps kept: %d cells changed (%d smaller, %d threshold voltage only), %d removed, %d added, %d port path cells held; area %.1f -> %.1f um2; worst setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    $stage $::recover_power_percent $margin $resized $smaller $vt $removed $added [llength $held] \
    [expr {$area_before / $um2}] [expr {$area_after / $um2}] $setup_before [worst_slack -max] $hold_before [worst_slack -min]]
}

# Parasitics of the routed wires by the platform's rules, for the timer
proc extract_routed {name} {
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef [file join $::results $name.spef]
  write_spef $spef
  read_spef $spef
}

proc load_stage {database} {
  read_views
  read_db [file join $::results $database]
  read_constraints
  noise_cures
}

# From the clock tree on, a level may leave out the repairs against switching neighbours (noise_cures 0
# in its settings). A step may take them back for a while by naming cures 1, and return to the level's
# setting by naming none. The router's own commands for that stand in the hook file (PNR_HOOKS);
# without them such a level stops.
proc noise_cures {{cures ""}} {
  if {$cures eq ""} {
    if {![info exists ::noise_cures] || !([info exists ::past_placement]
        || ([info exists ::clock_tree_built] && $::clock_tree_built))} {
      return
    }
    set cures $::noise_cures
  }
  set command [expr {$cures ? "restore_noise_cures" : "leave_out_noise_cures"}]
  if {[info commands $command] eq ""} {
    error "noise cures: the settings ask for $command, and no hook file gives it"
  }
  $command
}

proc save_stage {name {with_def 0}} {
  write_db [file join $::results $name.odb]
  if {$with_def} {
    write_def [file join $::results $name.def]
  }
}

# Macros must lie inside the core, on the manufacturing grid, fixed and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Every supply pin must sit on a supply net of its own kind.
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr faults
        if {$faults <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$faults} {
    error "supplies: $faults supply pins are not on a supply net of their kind"
  }
}

# Slack at the loaded corners, from placement, global routes or extraction
proc report_slack {stage {parasitics -placement}} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics $parasitics
  }
  set worst [format %.1f [worst_slack -max]]
  set wns [format %.1f [expr {min(0.0, $worst)}]]
  set tns [format %.1f [total_negative_slack -max]]
  set corners [join $::timing_corners " and "]
  puts "slack after $stage at $corners: WNS $wns ps, TNS $tns ps, worst setup slack $worst ps"
  set report [open [file join $::results $stage.slack.txt] w]
  puts $report "corner $corners\nworst_slack_ps $worst\nwns_ps $wns\ntns_ps $tns"
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set hold [format %.1f [worst_slack -min]]
    puts "slack after $stage at $corners: worst hold slack $hold ps"
    puts $report "hold_worst_slack_ps $hold\nhold_wns_ps [format %.1f [expr {min(0.0, $hold)}]]"
  }
  close $report
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}
