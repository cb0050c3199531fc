# Clock tree, then setup and hold repair behind it

source [file join [file dirname [file normalize [info script]]] common.tcl]
set timing_corners $repair_corners
# Wires are priced from here on as the level's settings say (read_constraints).
set ::past_placement 1
load_stage 5_detail_place.odb

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers that feed them. Their clock pins are taken off
# before the tree is built and hung on the register tree after it. Where an
# SRAM's clock comes from a clock gate of its own (the gate drives nothing
# else), the gate's clock pin is taken off instead, and the gate is hung on
# the tree in the SRAM's place. A level that sizes those gates
# (macro_clock_gate_cell) has one for every SRAM, and the stage stops on an
# SRAM without one.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] - pin_x pin_y
    set driver [driver_of $net]
    set gate ""
    if {$driver ne "" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]] &&
        [llength [$net getITerms]] == 2} {
      set gate [$driver getInst]
      set gate_clock [$gate findITerm CLK]
      lappend macro_clocks [list $gate_clock [[$gate_clock getNet] getName] $pin_x $pin_y $gate $iterm]
      $gate_clock disconnect
    } else {
      if {[info exists macro_clock_gate_cell]} {
        error "clock tree: [$inst getName] has no clock gate of its own on [$net getName]"
      }
      lappend macro_clocks [list $iterm [$net getName] $pin_x $pin_y "" $iterm]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $macro_clocks] macro clock pins set aside"

# Tree
# A level may bring its own clock tree (the top's spine). The stock tree is
# built otherwise, with gates kept as the wrapper instantiates them.
set level_tree [file join $flow_dir $design clock_tree.tcl]
if {[file exists $level_tree]} {
  puts "clock tree: $level_tree"
  source $level_tree
} else {
  set tree_options {}
  if {[info exists clock_tree_options]} {
    set tree_options $clock_tree_options
  }
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -no_gate_clones {*}$tree_options
}

# Macro clock pins
# Each SRAM gets a clock buffer of its own beside the nearest leaf driver of
# the tree it came from, fed by that driver's input. The SRAM thus sees the
# registers' latency, and the leaf nets keep their load and slew. An SRAM's
# own clock gate takes that buffer's place: it moves beside the leaf driver,
# is fed from the same net and takes the cell that the level's settings give
# (macro_clock_gate_cell), since it now drives the wire to the SRAM.

proc source_net {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set net [[lindex $inputs 0] getNet]
  }
  return [$net getName]
}

# Nets of the tree that clock scan flops and stem from the given root net
proc leaf_nets {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isClocked] && [[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"} {
        incr registers
      }
    }
    if {$registers && [source_net $net] eq $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach item $macro_clocks {
  lassign $item iterm root pin_x pin_y gate macro_pin
  set best ""
  foreach net [leaf_nets $root] {
    lassign [[driver_of $net] getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no register leaf of $root for [[$macro_pin getInst] getName]"
  }
  set leaf_driver [[driver_of $best] getInst]
  set inputs [lmap pin [$leaf_driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {$gate ne ""} {
    set master [$gate getMaster]
    if {[info exists macro_clock_gate_cell]} {
      set master [[ord::get_db] findMaster $macro_clock_gate_cell]
      if {$master eq "NULL"} {
        error "clock tree: no cell $macro_clock_gate_cell"
      }
      $gate swapMaster $master
    }
    $gate setLocation {*}[$leaf_driver getLocation]
    $gate setPlacementStatus PLACED
    $iterm connect [[lindex $inputs 0] getNet]
    puts "clock tree: [[$macro_pin getInst] getName] behind its gate [$gate getName] ([$master getName]) beside [$leaf_driver getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
    continue
  }
  set name [string map {. _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_$name]
  $buffer setLocation {*}[$leaf_driver getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect [[lindex $inputs 0] getNet]
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  puts "clock tree: [[$iterm getInst] getName] on its own [[$leaf_driver getMaster] getName] beside [$leaf_driver getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
}
global_connect

# Every switching port gets a buffer of its own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out constant outputs (the ID code's zero bits of hrdata),
# whose drivers are synthesis's own weak buffers wherever placement put them.
# Sign-off judges their slew all the same, and of such hold cells about 90 um from their pins
# one came out 19 ps over the limit, so a level that asks for it moves each such
# driver beside its pin and gives it the port buffer's master.
if {[info exists constant_port_drivers] && $constant_port_drivers} {
  set port_master [[ord::get_db] findMaster $port_buffer]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match output* [$inst getName]]} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} continue
    $inst swapMaster $port_master
    $inst setLocation $pin_x $pin_y
    incr moved
  }
  puts "constant outputs: $moved drivers moved beside their pins as $port_buffer"
}

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# Scan enable tree, through its buffers and inverters
proc scan_enable_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending [list [[$block findBTerm $::scan_enable_port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    lappend nets [list $net $loads]
  }
  return $nets
}

# Repair
repair_limits
repair_setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold buffers can be weak cells on long nets, so limits are repaired again.
repair_limits

# Repair sizes the scan enable's drivers for slew and can leave a leaf with
# more loads than the tree is meant to have (82 in one 950 MHz partition), so
# such a net's eastern half moves to a copy of its driver, fed as it is.
foreach entry [scan_enable_nets] {
  lassign $entry net loads
  if {[llength $loads] <= $scan_enable_fanout_limit} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set master [[ord::get_db] findMaster $port_buffer]
    set source $net
  } else {
    set master [[$driver getInst] getMaster]
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set loads [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set xs [lmap load $moved {lindex $load 1}]
  set ys [lmap load $moved {lindex [[[lindex $load 0] getInst] getLocation] 1}]
  set name scan_enable_split_[$net getId]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block $name]
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $source
    } elseif {[$pin isOutputSignal]} {
      $pin connect $split_net
    }
  }
  foreach load $moved {
    [lindex $load 0] connect $split_net
  }
  puts "scan enable: [$net getName] split, [llength $moved] of [llength $loads] loads behind ${name}_buffer ([$master getName])"
}

join_groups
detailed_placement
estimate_parasitics -placement
repair_setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_groups
detailed_placement
global_connect

# The scan enable reaches every flop, so its tree is shown.
set fanouts {}
set largest 0
set largest_net ""
foreach entry [scan_enable_nets] {
  lassign $entry net loads
  lappend fanouts [llength $loads]
  if {[llength $loads] > $largest} {
    set largest [llength $loads]
    set largest_net [$net getName]
  }
}
puts "scan enable: [llength $fanouts] nets, largest fanout $largest on $largest_net"
if {$largest > $scan_enable_fanout_limit} {
  report_net $largest_net
  error "scan enable: $largest_net drives over $scan_enable_fanout_limit pins"
}

check_placement -verbose
check_macros
check_supplies
report_clock_skew
report_slack 6_cts
save_stage 6_cts
