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

# Where a cell is judged to lie. Cells listed in the landing dictionary are
# judged where legalization will put them, all others where they stand.
set landing {}

proc spot {inst} {
  if {[dict exists $::landing $inst]} {
    return [dict get $::landing $inst]
  }
  return [$inst getLocation]
}

proc split_by_x {cells parts} {
  set sorted [lmap item [lsort -integer -index 0 [lmap inst $cells {list [lindex [spot $inst] 0] $inst}]] {lindex $item 1}]
  set size [expr {int(ceil(double([llength $sorted]) / $parts))}]
  set bands {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend bands [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
  return $bands
}

# Flops snake through lanes about ten microns wide, from west to east. An
# even number of lanes brings the chain back to the north side, where the
# scan pins are. A chain must not end on a synchronizer's first stage,
# because shift would then capture straight from the other clock domain.
proc chain_order {cells} {
  global dbu synchronizer_first_stage
  if {![llength $cells]} {
    return {}
  }
  set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
  set x_west [tcl::mathfunc::min {*}$xs]
  set x_east [tcl::mathfunc::max {*}$xs]
  set lanes [expr {max(2, 2 * round(($x_east - $x_west) / (20.0 * $dbu)))}]
  set lane_width [expr {($x_east - $x_west + 1.0) / $lanes}]
  set keyed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set lane [expr {int(($x - $x_west) / $lane_width)}]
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

# The flop of a pool nearest a point, taken out of the pool, passing over
# flops that drive the given partition
proc take_nearest {pool_name x y {partition ""}} {
  upvar $pool_name pool
  set best -1
  for {set index 0} {$index < [llength $pool]} {incr index} {
    if {$partition ne "" && [drives $partition [lindex $pool $index]]} continue
    lassign [[lindex $pool $index] getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    return ""
  }
  set inst [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return $inst
}

proc distance {a b} {
  lassign [spot $a] ax ay
  lassign [spot $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc by_x {cells {order -increasing}} {
  lmap item [lsort -integer $order -index 0 [lmap inst $cells {list [lindex [spot $inst] 0] $inst}]] {lindex $item 1}
}

# The longest hop between neighbours of an ordered list of flops, in database units
proc longest_hop {cells} {
  set longest 0
  foreach a [lrange $cells 0 end-1] b [lrange $cells 1 end] {
    set longest [expr {max($longest, [distance $a $b])}]
  }
  return $longest
}

# The cell of a list nearest a given one
proc nearest {inst cells} {
  set best ""
  foreach other $cells {
    set gap [distance $inst $other]
    if {$best eq "" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  return $best
}

# Where legalization will put a cell that global placement left over a
# partition: just outside the partition's halo, on its nearest side. Each
# box is a partition's outline with the halo, and the sides it may leave by.
proc landing_place {inst boxes} {
  lassign [$inst getLocation] x y
  set cell [$inst getBBox]
  set width [expr {[$cell xMax] - [$cell xMin]}]
  set height [expr {[$cell yMax] - [$cell yMin]}]
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high sides
    if {$x + $width <= $x_low || $x >= $x_high || $y + $height <= $y_low || $y >= $y_high} continue
    set moves {}
    foreach side $sides {
      switch $side {
        north {lappend moves [list [expr {$y_high - $y}] $x $y_high]}
        south {lappend moves [list [expr {$y + $height - $y_low}] $x [expr {$y_low - $height}]]}
        west {lappend moves [list [expr {$x + $width - $x_low}] [expr {$x_low - $width}] $y]}
        east {lappend moves [list [expr {$x_high - $x}] $x_high $y]}
      }
    }
    return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
  }
  return [list $x $y]
}

# A top band from east to west, ending in the north strip. The south strip
# flops are taken in one excursion, which leaves the north strip and rejoins
# it where the two strips have flops nearest each other, because every
# crossing of the partition row is already about 120 um long.
proc band_order {cells north_y} {
  set north {}
  set south {}
  foreach inst $cells {
    if {[lindex [spot $inst] 1] >= $north_y} {
      lappend north $inst
    } else {
      lappend south $inst
    }
  }
  if {![llength $south] || [llength $north] < 2} {
    return [by_x $cells -decreasing]
  }

  # Crossings: the two shortest links between the strips that share no flop,
  # the shorter one down and the other back up. They are chosen together,
  # because the two south flops nearest the north strip often share their
  # nearest north flop.
  set links {}
  foreach south_inst $south {
    foreach north_inst $north {
      lappend links [list [distance $south_inst $north_inst] $south_inst $north_inst]
    }
  }
  set links [lsort -integer -index 0 $links]
  set one_south [expr {[llength $south] == 1}]
  set pair {}
  for {set second 1} {$second < [llength $links] && ![llength $pair]} {incr second} {
    lassign [lindex $links $second] - south_up north_up
    for {set first 0} {$first < $second} {incr first} {
      lassign [lindex $links $first] - south_down north_down
      if {$north_down ne $north_up && ($one_south || $south_down ne $south_up)} {
        set pair [list $south_down $north_down $south_up $north_up]
        break
      }
    }
  }
  lassign $pair south_first down south_last up

  # South flops between the two crossings, nearest first
  set excursion [list $south_first]
  set left [lmap inst $south {expr {$inst in [list $south_first $south_last] ? [continue] : $inst}}]
  while {[llength $left]} {
    set next [nearest [lindex $excursion end] $left]
    lappend excursion $next
    set left [lsearch -all -inline -not -exact $left $next]
  }
  if {$south_last ne $south_first} {
    lappend excursion $south_last
  }

  # North flops east of the upward crossing come first, the rest after it.
  set up_x [lindex [spot $up] 0]
  set before {}
  set after {}
  foreach inst $north {
    if {$inst eq $down || $inst eq $up} continue
    if {[lindex [spot $inst] 0] >= $up_x} {
      lappend before $inst
    } else {
      lappend after $inst
    }
  }
  return [concat [by_x $before -decreasing] $down $excursion $up [by_x $after -decreasing]]
}

# Buffers, inverters and ties that placement put on a scan port's net
proc is_repeater {inst} {
  expr {[regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}
}

# Whether a flop's output reaches a partition, through repeaters
proc drives {partition inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $partition} {
        return 1
      }
      if {[$iterm isInputSignal] && [is_repeater $load]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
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
  # Top: partitions from west to east, and the top flops on the core clock
  # sorted into the column of the partition they lie beside.
  set partitions [lsort -integer -index 0 [lmap name [dict keys $through] {
    set inst [$block findInst $name]
    list [[$inst getBBox] xMin] $inst
  }]]
  set west_edge [lindex $partitions 0 0]
  set north_edge [[[lindex $partitions 0 1] getBBox] yMax]
  set core_clock [lindex $west_chains 0]
  set columns {}
  set west {}
  foreach clock [dict keys $flops] {
    foreach inst [dict get $flops $clock] {
      set x [lindex [$inst getLocation] 0]
      if {$x < $west_edge || $clock ne $core_clock} {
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

  # Landing places of the column flops. The west block's fence closes the
  # first partition's west side.
  set halo [expr {round($macro_halo * $dbu)}]
  set boxes {}
  foreach item $partitions {
    set box [[lindex $item 1] getBBox]
    set sides {north south east}
    if {$item ne [lindex $partitions 0]} {
      lappend sides west
    }
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $sides]
  }
  set column_landing {}
  foreach inst [concat {*}[dict values $columns]] {
    dict set column_landing $inst [landing_place $inst $boxes]
  }
  set row_middle [expr {([[[lindex $partitions 0 1] getBBox] yMin] + $north_edge) / 2}]

  # Chain heads and tails are the west block flops nearest the corner where
  # the scan pins and the north strip meet.
  set west_core [expr {[dict exists $west $core_clock] ? [dict get $west $core_clock] : {}}]
  set wanted [expr {[llength [concat {*}[dict values $through]]] * ($west_head_flops + $west_tail_flops)}]
  set keyed {}
  foreach inst $west_core {
    if {[string match $synchronizer_first_stage [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {abs($west_edge - $x) + abs($north_edge - $y)}] $inst]
  }
  set spare [lmap item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$wanted - 1}]] {lindex $item 1}]
  if {[llength $spare] < $wanted} {
    error "scan: [llength $spare] west block flops for $wanted chain heads and tails"
  }
  dict set west $core_clock [lmap inst $west_core {expr {$inst in $spare ? [continue] : $inst}}]

  # On its way out a chain takes one north strip flop in every column west of
  # its partition, and one more on its way back. Transit flops are taken
  # nearest the median of the column's north strip flops, where the sample
  # fan-out stage lies, so that every hop is about one pitch. The partition's
  # middle lies east of most of them, and drawing there takes the few flops
  # at the column's east end that the bands need to cross the row.
  set transit {}
  set transit_x {}
  foreach item $partitions {
    set name [[lindex $item 1] getName]
    set pool [lmap inst [expr {[dict exists $columns $name] ? [dict get $columns $name] : {}}] {
      expr {[lindex [$inst getLocation] 1] >= $north_edge ? $inst : [continue]}
    }]
    dict set transit $name $pool
    set xs [lsort -integer [lmap inst $pool {lindex [$inst getLocation] 0}]]
    if {[llength $xs]} {
      dict set transit_x $name [lindex $xs [expr {[llength $xs] / 2}]]
    } else {
      set box [[lindex $item 1] getBBox]
      dict set transit_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set transit_y [expr {$north_edge + round($north_strip / 2 * $dbu)}]

  # Approaches are drawn first, because they hold the longest hop of the way
  # out. A partition's scan inputs sit at its east end, about one and a half
  # pitches from the transit flops of the column to the west, and the flop
  # that feeds them must not drive the partition as well: its timing model
  # cannot know that two of its inputs switch as one, and the timer warns.
  # An approach is one or two flops from the north strip of the partition's
  # column and its two neighbours or from the south strip of its own column,
  # chosen so that its longest hop is as short as possible.
  set approach {}
  set approach_south {}
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set partition [lindex $partitions $index 1]
    set name [$partition getName]
    set from_x [dict get $transit_x [[lindex $partitions [expr {$index - 1}] 1] getName]]
    set nearby [lmap item [lrange $partitions [expr {$index - 1}] [expr {$index + 1}]] {[lindex $item 1] getName}]
    foreach chain [dict get $through $name] {
      lassign [[$partition findITerm [string map {scan_out scan_in} [[[lindex $chain 1] getMTerm] getName]]] getAvgXY] - pin_x pin_y
      set places {}
      foreach column_name $nearby {
        foreach inst [dict get $transit $column_name] {
          dict set places $inst [$inst getLocation]
        }
      }
      foreach inst [expr {[dict exists $columns $name] ? [dict get $columns $name] : {}}] {
        if {[lindex [$inst getLocation] 1] < $north_edge && $inst ni $approach_south} {
          dict set places $inst [$inst getLocation]
        }
      }

      set best {}
      dict for {feeder place} $places {
        lassign $place x y
        set into [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {([llength $best] && $into >= [lindex $best 0]) || [drives $partition $feeder]} continue
        set hop [expr {max($into, abs($x - $from_x) + abs($y - $transit_y))}]
        if {![llength $best] || $hop < [lindex $best 0]} {
          set best [list $hop $feeder]
        }
        dict for {step step_place} $places {
          lassign $step_place step_x step_y
          set hop [expr {max($into, abs($x - $step_x) + abs($y - $step_y),
                             abs($step_x - $from_x) + abs($step_y - $transit_y))}]
          if {$hop < [lindex $best 0] && $step ne $feeder} {
            set best [list $hop $step $feeder]
          }
        }
      }
      if {![llength $best]} continue
      set path [lrange $best 1 end]
      foreach inst $path {
        if {[lindex [$inst getLocation] 1] < $north_edge} {
          lappend approach_south $inst
          continue
        }
        foreach column_name $nearby {
          dict set transit $column_name [lsearch -all -inline -not -exact [dict get $transit $column_name] $inst]
        }
      }
      dict set approach [lindex $chain 0] $path
    }
  }

  set outbound {}
  set inbound {}
  for {set index [expr {[llength $partitions] - 1}]} {$index >= 0} {incr index -1} {
    set partition [lindex $partitions $index 1]
    set name [$partition getName]
    foreach chain [dict get $through $name] {
      set scan_out [lindex $chain 0]
      set way_in [expr {[dict exists $approach $scan_out] ? [dict get $approach $scan_out] : {}}]
      set out {}
      set back {}
      for {set column 0} {$column < $index} {incr column} {
        set column_name [[lindex $partitions $column 1] getName]
        set pool [dict get $transit $column_name]
        set centre [dict get $transit_x $column_name]
        # Without an approach the last transit flop feeds the scan input.
        set avoid [expr {$column == $index - 1 && ![llength $way_in] ? $partition : ""}]
        lappend out [take_nearest pool $centre $transit_y $avoid]
        lappend back [take_nearest pool $centre $transit_y]
        if {"" in [concat $out $back]} {
          error "scan: too few north strip flops beside $column_name for the chains passing it"
        }
        dict set transit $column_name $pool
      }
      lappend out {*}$way_in
      dict set outbound $scan_out $out
      dict set inbound $scan_out [lreverse $back]
    }
  }
  set used [concat {*}[dict values $outbound] {*}[dict values $inbound]]

  foreach item $partitions {
    set partition [lindex $item 1]
    set name [$partition getName]
    set chains [dict get $through $name]
    set own [lmap inst [expr {[dict exists $columns $name] ? [dict get $columns $name] : {}}] {
      expr {$inst in $used ? [continue] : $inst}
    }]
    # Each band takes its share of both strips. Split as one, a band could
    # hold south strip flops alone and leave its chain to climb back
    # across the row and a column in one hop.
    set north_own {}
    set south_own {}
    foreach inst $own {
      if {[lindex [$inst getLocation] 1] >= $north_edge} {
        lappend north_own $inst
      } else {
        lappend south_own $inst
      }
    }
    set parts [llength $chains]
    set bands [lmap north [split_by_x $north_own $parts] south [split_by_x $south_own $parts] {concat $north $south}]
    set orders [lmap band $bands {band_order $band $north_edge}]

    # The bands are judged where legalization will put their flops. Global
    # placement leaves some of them over the partition, where they count as
    # south strip flops although many land in the north strip or a channel,
    # so the crossings chosen on those places can come out far longer.
    set ::landing $column_landing
    set bar [expr {round(($scan_hop_limit - $scan_hop_margin) * $dbu)}]
    set longest [tcl::mathfunc::max 0 {*}[lmap order $orders {longest_hop $order}]]

    # Where a band would hop further than that, the column is stitched again
    # on the landing places, and a flop that lands in the row's upper half,
    # channels included, counts as north strip. Each strip is split evenly
    # first. Where that still hops too far, each south strip flop joins the
    # band that holds its nearest north strip flop, so that no band holds
    # south strip flops far along the row from all of its north strip flops,
    # at the cost of uneven chains. Failing both, the stitch with the
    # shortest longest hop is kept.
    set north_own {}
    set south_own {}
    foreach inst $own {
      if {[lindex [spot $inst] 1] >= $row_middle} {
        lappend north_own $inst
      } else {
        lappend south_own $inst
      }
    }
    if {$longest > $bar && [llength $north_own]} {
      set tries [list [list $longest $orders "kept as placed"]]
      set north_bands [split_by_x $north_own $parts]
      set even [lmap north $north_bands south [split_by_x $south_own $parts] {band_order [concat $north $south] $row_middle}]
      set even_longest [tcl::mathfunc::max 0 {*}[lmap order $even {longest_hop $order}]]
      lappend tries [list $even_longest $even "restitched with the strips split evenly"]

      if {$even_longest > $bar} {
        set south_bands [lrepeat $parts {}]
        foreach inst $south_own {
          set best ""
          for {set part 0} {$part < $parts} {incr part} {
            foreach other [lindex $north_bands $part] {
              set d [distance $inst $other]
              if {$best eq "" || $d < $best} {
                set best $d
                set best_part $part
              }
            }
          }
          lset south_bands $best_part [concat [lindex $south_bands $best_part] [list $inst]]
        }
        set grouped [lmap north $north_bands south $south_bands {band_order [concat $north $south] $row_middle}]
        set grouped_longest [tcl::mathfunc::max 0 {*}[lmap order $grouped {longest_hop $order}]]
        lappend tries [list $grouped_longest $grouped "restitched with south strip flops grouped by nearest north strip flop"]
      }
      lassign [lindex [lsort -integer -index 0 $tries] 0] after orders how
      puts "scan: $name bands $how, longest hop [format %.1f [expr {double($longest) / $dbu}]] um as placed, [format %.1f [expr {double($after) / $dbu}]] um after, judged on landing places"
    }
    set ::landing {}

    foreach chain $chains order $orders {
      lassign $chain scan_out driver
      # Without a flop on the way out, the last head flop feeds the scan
      # input, and like an approach it must not drive the partition as well.
      set head {}
      while {[llength $head] < $west_head_flops} {
        set index 0
        if {![llength [dict get $outbound $scan_out]] && [llength $head] == $west_head_flops - 1} {
          while {$index < [llength $spare] && [drives $partition [lindex $spare $index]]} {
            incr index
          }
        }
        if {$index >= [llength $spare]} {
          error "scan: no west block flop that leaves $name alone to head its chain"
        }
        lappend head [lindex $spare $index]
        set spare [lreplace $spare $index $index]
      }
      set tail [lrange $spare 0 [expr {$west_tail_flops - 1}]]
      set spare [lrange $spare $west_tail_flops end]

      # Way out: the scan input's net now feeds the head and transit flops,
      # and the last of them feeds the partition's scan input.
      set out [concat $head [dict get $outbound $scan_out]]
      set partition_in [$partition findITerm [string map {scan_out scan_in} [[$driver getMTerm] getName]]]
      set port_net [$partition_in getNet]
      if {[llength $out]} {
        set old $port_net
        set port_net [port_net_of $old]
        $partition_in disconnect
        remove_dangling $old
        foreach inst $out {
          set si [$inst findITerm SI]
          $si disconnect
          $si connect $port_net
          set port_net [[$inst findITerm QN] getNet]
        }
        $partition_in connect $port_net
      }

      # Way back: the band of this column from east to west, the transit
      # flops and the tail.
      set order [concat $order [dict get $inbound $scan_out] $tail]
      stitch [$driver getNet] $order $scan_out
      puts "scan: chain through $name/[[$driver getMTerm] getName], [expr {[llength $out] + [llength $order]}] top flops, to [$scan_out getName]"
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
