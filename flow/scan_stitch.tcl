# Scan chains stitched by location after the first global placement

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage 3_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    error "scan: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend flops $clocks $inst
}

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [list [lindex [$bterm getFirstPinLocation] 1] $bterm]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

proc split_by_x {cells parts} {
  set sorted [lmap item [lsort -integer -index 0 [lmap inst $cells {list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
  set size [expr {int(ceil(double([llength $sorted]) / $parts))}]
  set bands {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend bands [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
  return $bands
}

# Flops snake through columns of about ten microns. A chain must not end on
# a synchronizer's first stage, because shift would then capture straight
# from the other clock domain.
proc chain_order {cells} {
  global dbu synchronizer_first_stage
  if {![llength $cells]} {
    return {}
  }
  set column [expr {10 * $dbu}]
  set x0 [tcl::mathfunc::min {*}[lmap inst $cells {lindex [$inst getLocation] 0}]]
  set keyed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set lane [expr {($x - $x0) / $column}]
    lappend keyed [list $lane [expr {$lane % 2 ? $y : -$y}] $inst]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  if {$synchronizer_first_stage ne ""} {
    set last [llength $order]
    while {[incr last -1] >= 0 && [string match $synchronizer_first_stage [[lindex $order $last] getName]]} {}
    if {$last < 0} {
      error "scan: a chain would hold only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  return $order
}

# Buffers, inverters and ties that placement put on a scan port's net
proc is_repeater {inst} {
  expr {[regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The driver behind any repeaters: a partition's pin, a flop or a tie
proc source_driver {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {![is_repeater $inst] || [regexp {^TIE} [[$inst getMaster] getName]]} {
      return $driver
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The net of the port behind any repeaters
proc port_net_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      error "scan: [$net getName] leads to no port"
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

# Repeaters left driving nothing are removed, back to the first net with other loads.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_repeater $inst]} {
      return
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Thread the flops from a starting net to a scan output port
proc stitch {previous cells scan_out} {
  global chain_length_limit
  if {[llength $cells] > $chain_length_limit} {
    error "scan: [llength $cells] flops for [$scan_out getName], over the limit of $chain_length_limit"
  }
  foreach inst $cells {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne $previous} {
    remove_dangling $old
  }
}

set inputs [ports_matching $scan_in_ports]
set outputs [ports_matching $scan_out_ports]
if {[llength $inputs] != [llength $outputs] || ![llength $inputs]} {
  error "scan: [llength $inputs] scan inputs and [llength $outputs] scan outputs"
}

# Scan outputs that a partition drives already carry that partition's chain.
set through {}
set free {}
foreach scan_out $outputs {
  set driver [expr {[$scan_out getNet] eq "NULL" ? "" : [source_driver [$scan_out getNet]]}]
  if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
    dict lappend through [[$driver getInst] getName] [list $scan_out $driver]
  } else {
    lappend free $scan_out
  }
}

if {![dict size $through]} {
  # Partition: one clock, its flops split into bands from west to east
  if {[dict size $flops] != 1} {
    error "scan: [dict size $flops] clocks in a level without partitions"
  }
  set clock [lindex [dict keys $flops] 0]
  # Bands go to the scan inputs from west to east, and each chain ends on
  # the scan output of its own index.
  foreach band [split_by_x [dict get $flops $clock] [llength $outputs]] scan_in $inputs {
    set index [lindex [regexp -inline {\[(\d+)\]$} [$scan_in getName]] 1]
    set scan_out [$block findBTerm [string map [list * \[$index\]] $scan_out_ports]]
    if {$index eq "" || $scan_out eq "NULL"} {
      error "scan: no scan output pairs with [$scan_in getName]"
    }
    set start [$scan_in getNet]
    if {$start eq "NULL"} {
      set start [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $start
    }
    set order [chain_order $band]
    stitch $start $order $scan_out
    puts "scan: chain on $clock, [llength $order] flops, [$scan_in getName] to [$scan_out getName]"
  }
} else {
  # Top: each partition chain picks up the top flops of its own column,
  # and the west block's flops take one chain a clock.
  set partitions [lsort -integer -index 0 [lmap name [dict keys $through] {
    set inst [$block findInst $name]
    list [[$inst getBBox] xMin] $inst
  }]]
  set west_edge [lindex $partitions 0 0]
  set columns {}
  set west {}
  foreach clock [dict keys $flops] {
    foreach inst [dict get $flops $clock] {
      set x [lindex [$inst getLocation] 0]
      if {$x < $west_edge || $clock ne [lindex $west_chains 0]} {
        dict lappend west $clock $inst
        continue
      }
      set column 0
      foreach item $partitions {
        if {$x >= [lindex $item 0] - 6 * $dbu} {
          set column [[lindex $item 1] getName]
        }
      }
      dict lappend columns $column $inst
    }
  }
  # Every partition chain starts and ends on west block flops beside the scan
  # pins, so that no scan port path crosses the die within a port budget.
  set core_clock [lindex $west_chains 0]
  set west_core [expr {[dict exists $west $core_clock] ? [dict get $west $core_clock] : {}}]
  set wanted [expr {[llength [concat {*}[dict values $through]]] * ($west_head_flops + $west_tail_flops)}]
  set spare {}
  foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $west_core] {
    if {[llength $spare] < $wanted && ![string match $synchronizer_first_stage [$inst getName]]} {
      lappend spare $inst
    }
  }
  if {[llength $spare] < $wanted} {
    error "scan: [llength $spare] west block flops for $wanted chain heads and tails"
  }
  dict set west $core_clock [lmap inst $west_core {expr {$inst in $spare ? [continue] : $inst}}]
  foreach item $partitions {
    set partition [lindex $item 1]
    set name [$partition getName]
    set chains [dict get $through $name]
    set bands [split_by_x [expr {[dict exists $columns $name] ? [dict get $columns $name] : {}}] [llength $chains]]
    foreach chain $chains band $bands {
      lassign $chain scan_out driver
      set head [chain_order [lrange $spare 0 [expr {$west_head_flops - 1}]]]
      set spare [lrange $spare $west_head_flops end]
      set tail [chain_order [lrange $spare 0 [expr {$west_tail_flops - 1}]]]
      set spare [lrange $spare $west_tail_flops end]

      # Head: the scan input's net now feeds the head flops, and the last of
      # them feeds the partition's scan input.
      set partition_in [$partition findITerm [string map {scan_out scan_in} [[$driver getMTerm] getName]]]
      set port_net [$partition_in getNet]
      if {[llength $head]} {
        set old $port_net
        set port_net [port_net_of $old]
        $partition_in disconnect
        remove_dangling $old
        foreach inst $head {
          set si [$inst findITerm SI]
          $si disconnect
          $si connect $port_net
          set port_net [[$inst findITerm QN] getNet]
        }
        $partition_in connect $port_net
      }

      set order [concat [chain_order $band] $tail]
      stitch [$driver getNet] $order $scan_out
      puts "scan: chain through $name/[[$driver getMTerm] getName], [expr {[llength $head] + [llength $order]}] top flops, to [$scan_out getName]"
    }
  }
  if {[llength $free] != [llength $west_chains]} {
    error "scan: [llength $free] scan outputs left for [llength $west_chains] west block chains"
  }
  foreach clock $west_chains scan_out $free {
    set index [lindex [regexp -inline {\[(\d+)\]$} [$scan_out getName]] 1]
    set scan_in [$block findBTerm [string map [list * \[$index\]] $scan_in_ports]]
    if {$scan_in eq "NULL"} {
      error "scan: no scan input pairs with [$scan_out getName]"
    }
    set start [$scan_in getNet]
    if {$start eq "NULL"} {
      set start [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $start
    }
    set order [chain_order [expr {[dict exists $west $clock] ? [dict get $west $clock] : {}}]]
    stitch $start $order $scan_out
    puts "scan: west block chain on $clock, [llength $order] flops, [$scan_in getName] to [$scan_out getName]"
  }
}

save_stage 4_scan_stitch
