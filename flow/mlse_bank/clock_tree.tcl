# Top clock tree: a balanced spine in the south strip, a tap in every channel,
# and a tree of the router's own below each tap

# Settings
set core_clock clk
set fabric_clock hclk
set spine_cell BUFx16f_ASAP7_75t_L
set leaf_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_skew 20
# The trunk from the clock pin to the spine's centre is repeated at this
# distance, in microns.
set trunk_step 180.0
# Leaf groups whose mean arrival lies further than this below the aim get
# delay cells ahead of their leaf driver, in ps. The step is half the delay
# of one delay cell, so that no round overshoots.
set delay_cell_ps 18.0
set balance_step 9.0
set balance_limit 8

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc centre_of {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer of the spine, placed by hand and driving a clock net of its own
proc clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  # A net may not share its name with a cell, or netlist readers refuse it.
  set output [odb::dbNet_create $block ${name}_wire]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  # A buffer that lands in a placement region joins its group, or legalizing
  # pushes it out, by up to 60 um in the west block.
  lassign [$inst getLocation] left bottom
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $left && $left < [$box xMax] && [$box yMin] <= $bottom && $bottom < [$box yMax]} {
        foreach group [$region getGroups] {
          $group addInst $inst
        }
      }
    }
  }
  lappend ::spine_cells $name
  return $output
}

# Partitions and their clock pins
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $partition_pattern [$inst getName]]} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
if {[llength $partitions] != $partition_count} {
  error "clock tree: found [llength $partitions] partitions, not $partition_count"
}
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set row_bottom [microns [[[lindex $partitions 0] getBBox] yMin]]
set row_top [microns [[[lindex $partitions 0] getBBox] yMax]]
set row_middle [expr {($row_bottom + $row_top) / 2}]
set spine_y [expr {($core_ly + $row_bottom - $macro_halo) / 2}]
set north_y [expr {($row_top + $macro_halo + $core_uy) / 2}]

# Each partition's tap stands in the channel east of it, and the last one in
# the east gap.
set channels {}
foreach inst $partitions {
  set east [expr {[microns [[$inst getBBox] xMax]] + $macro_halo}]
  set next $core_ux
  foreach other $partitions {
    set west [expr {[microns [[$other getBBox] xMin]] - $macro_halo}]
    if {$west > $east && $west < $next} {
      set next $west
    }
  }
  lappend channels [expr {($east + $next) / 2}]
}
set west_x [expr {($core_lx + [microns [[[lindex $partitions 0] getBBox] xMin]] - $macro_halo) / 2}]

# Partition clock pins
# The clock stage sets macro clock pins aside before the tree, to hang them on
# the nearest register leaf after it. Partitions are balanced here with their
# own insertion delay, so their pins go back on the clock and off that list.
set clock_net [[$block findBTerm $core_clock] getNet]
foreach inst $partitions {
  set iterm [$inst findITerm $core_clock]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $clock_net
  }
}
if {[info exists macro_clocks]} {
  set macro_clocks [lmap item $macro_clocks {
    expr {[[[lindex $item 0] getInst] getName] in [lmap inst $partitions {$inst getName}] ? [continue] : $item}
  }]
}

# Sinks by leaf group
# Every core clock pin goes to the group of the nearest partition, north or
# south of the row, or to the west block's north or south half.
set groups {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [centre_of [$iterm getBBox]] x y
  set side [expr {$y > $row_middle ? "north" : "south"}]
  if {[[$inst getMaster] isBlock]} {
    set side partition
  }
  if {$x < [microns [[[lindex $partitions 0] getBBox] xMin]] - $macro_halo} {
    dict lappend groups west_$side $iterm
    continue
  }
  set nearest 0
  set distance inf
  foreach inst $partitions index [lsearch -all $partitions *] {
    set box [$inst getBBox]
    set gap [expr {abs($x - [microns [expr {([$box xMin] + [$box xMax]) / 2}]])}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $index
    }
  }
  dict lappend groups ${side}_$nearest $iterm
}

# Trunk from the clock pin to the spine's centre
set spine_cells {}
set channel_count [llength $channels]
set centre_x [expr {([lindex $channels 0] + [lindex $channels end]) / 2}]
lassign [centre_of [[$block findBTerm $core_clock] getBBox]] pin_x pin_y
set net [clock_buffer clock_root $spine_cell [expr {$core_lx + 1.0}] $pin_y $clock_net]
set hops [expr {int(ceil(($centre_x - $core_lx) / $trunk_step))}]
for {set hop 1} {$hop < $hops} {incr hop} {
  set net [clock_buffer clock_trunk_$hop $spine_cell [expr {$core_lx + $hop * $trunk_step}] $spine_y $net]
}
set centre_net [clock_buffer clock_centre $spine_cell $centre_x $spine_y $net]

# Balanced spine
# A binary tree over the channels: each node sits midway between its two
# halves, so every tap is the same wire length and the same number of
# buffers from the centre.
proc spine_node {net parent first last level} {
  global channels spine_y spine_cell
  if {$first == $last} {
    return [list [list $first $net $parent]]
  }
  set middle [expr {($first + $last + 1) / 2}]
  set taps {}
  foreach {from to} [list $first [expr {$middle - 1}] $middle $last] {
    set x [expr {([lindex $channels $from] + [lindex $channels $to]) / 2}]
    set child [clock_buffer clock_spine_${level}_$from $spine_cell $x $spine_y $net]
    lappend taps {*}[spine_node $child $net $from $to [expr {$level + 1}]]
  }
  return $taps
}
if {$channel_count & ($channel_count - 1)} {
  error "clock tree: the spine needs a power of two partitions, not $channel_count"
}
set levels [expr {int(round(log($channel_count) / log(2)))}]

# Taps and ribs
# Each end of the spine feeds a rib up its channel to a tap halfway up, which
# feeds a leaf driver at either end, so the north and south strips see the
# same wire. A partition clocks its own registers some 200 ps after its pin,
# so its pin takes the clock one level further up the spine, through a driver
# of its own, and is balanced with the delay that its timing view gives.
set middle_y [expr {($spine_y + $north_y) / 2}]
set leaf_nets {}
foreach item [spine_node $centre_net "" 0 [expr {$channel_count - 1}] 1] {
  lassign $item index net parent
  set x [lindex $channels $index]
  set tap [clock_buffer clock_tap_$index $spine_cell $x $middle_y $net]
  foreach side {south north} y [list $spine_y $north_y] {
    if {[dict exists $groups ${side}_$index]} {
      dict set leaf_nets ${side}_$index [clock_buffer clock_${side}_$index $leaf_cell $x $y $tap]
    }
  }
  lassign [centre_of [[[lindex $partitions $index] findITerm $core_clock] getBBox]] pin_x pin_y
  dict set leaf_nets partition_$index [clock_buffer clock_partition_$index $leaf_cell $pin_x $spine_y $parent]
}

# West block
# Its feed leaves the centre with the same number of buffers as a channel's.
set net $centre_net
for {set level 1} {$level <= $levels} {incr level} {
  set x [expr {$centre_x - ($centre_x - $west_x) * $level / ($levels + 1)}]
  set net [clock_buffer clock_west_$level $spine_cell $x $spine_y $net]
}
set west_middle [expr {($core_ly + $core_uy) / 2}]
set tap [clock_buffer clock_tap_west $spine_cell $west_x $west_middle $net]
dict set leaf_nets west_south [clock_buffer clock_west_south $leaf_cell $west_x [expr {($core_ly + $west_middle) / 2}] $tap]
dict set leaf_nets west_north [clock_buffer clock_west_north $leaf_cell $west_x [expr {($west_middle + $core_uy) / 2}] $tap]

# Sinks to their leaf nets
set moved 0
dict for {group iterms} $groups {
  if {![dict exists $leaf_nets $group]} {
    error "clock tree: no leaf net for sink group $group"
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [dict get $leaf_nets $group]
    incr moved
  }
}
if {[llength [$clock_net getITerms]] != 1} {
  error "clock tree: [expr {[llength [$clock_net getITerms]] - 1}] sinks left on the clock pin's net"
}
global_connect
detailed_placement
puts "clock tree: spine of [llength $spine_cells] buffers, $moved sinks on [dict size $leaf_nets] leaf nets"
foreach group [lsort [dict keys $groups]] {
  puts "clock group $group: [llength [dict get $groups $group]] sinks"
}

# Trees below the taps
# Only the leaf nets and the fabric clock are listed, so that the spine is
# not buffered again.
set leaf_names [lmap net [dict values $leaf_nets] {$net getName}]
clock_tree_synthesis -clk_nets [concat $leaf_names [list $fabric_clock]] -buf_list $tree_cells \
  -root_buf $leaf_cell -max_skew $leaf_skew
join_groups

# West block trees
# The tree builder legalizes its buffers as it goes, and the west block's
# fence keeps them out, so the fabric clock's buffers landed at the fence's
# north-east corner and drove registers up to 90 um away (172 ps of slew).
# Once they have joined the block, each goes to the centre of its loads,
# leaves first, and legalizing then finds it a place there.
set west_group [$block findGroup west_block]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$west_group getInsts] {
    if {[$inst getName] in $spine_cells || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
}
detailed_placement

# Balance corner
# Groups are balanced at the first corner that the stage loads.
source [file join [file dirname [file normalize [info script]]] clock_views.tcl]
set balance_corners [expr {[info exists timing_corners] ? $timing_corners : [list $lib_corner]}]
set balance_corner [lindex $balance_corners 0]
set balance_scene [expr {[llength $balance_corners] > 1 ? $balance_corner : ""}]

# Mean arrival of each leaf group; a partition counts with its own insertion delay.
proc group_arrivals {} {
  global groups core_clock balance_corner balance_scene
  estimate_parasitics -placement
  set means {}
  dict for {group iterms} $groups {
    set sum 0.0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[[$inst getMaster] isBlock]} {
        set arrival [block_arrival $pin [[$inst getMaster] getName] $core_clock $balance_corner $balance_scene]
      } else {
        set arrival [clock_arrival $pin $core_clock $balance_scene]
      }
      set sum [expr {$sum + $arrival}]
    }
    dict set means $group [expr {$sum / [llength $iterms]}]
  }
  return $means
}

# Group balance
# Groups that arrive early get delay cells ahead of their leaf driver until
# each is within the balance step of the group that came latest at first.
# The aim stays fixed, because aiming at each round's latest group ratchets
# the whole tree later.
set latest ""
set delay_cells 0
for {set round 0} {$round <= $balance_limit} {incr round} {
  set means [group_arrivals]
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  set early {}
  dict for {group mean} $means {
    if {$latest - $mean > $balance_step} {
      lappend early $group
    }
  }
  puts "clock balance round $round: [join [lmap {group mean} $means {format {%s %.1f} $group $mean}] {, }]"
  if {![llength $early] || $round == $balance_limit} break
  foreach group $early {
    set driver clock_$group
    lassign [[$block findInst $driver] getLocation] x y
    set cells [expr {max(1, int(($latest - [dict get $means $group]) / $delay_cell_ps + 0.5))}]
    for {set cell 0} {$cell < $cells} {incr cell} {
      set name clock_delay_${group}_${round}_$cell
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $driver/A] \
        -buffer_name $name -net_name ${name}_wire -location [list [microns $x] [microns $y]]]
      lappend spine_cells [get_full_name $buffer]
      incr delay_cells
    }
  }
  join_groups
  detailed_placement
}
if {[llength $early]} {
  error "clock tree: groups [join $early {, }] still more than $balance_step ps early after $balance_limit rounds"
}
puts [format "clock tree: %d delay cells, groups from %.1f to %.1f ps at %s (aim %.1f ps)" $delay_cells \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $balance_corner $latest]
set_dont_touch $spine_cells
