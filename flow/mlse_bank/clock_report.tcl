# Clock arrivals of the top at one corner: every leaf group of the spine,
# the partitions with their own insertion delay, and the port registers

source [file join [file dirname [file normalize [info script]]] .. common.tcl]
set lib_corner $::env(LIB_CORNER)
set timing_corners [list $lib_corner]
set ::clock_tree_built 1
set database $::env(CLOCK_REPORT_DB)
load_stage $database
# A routed database is timed with the parasitics that the finish stage
# extracted, a placed one with estimates.
if {$database eq "final.odb"} {
  read_spef [file join $results final.spef]
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] clock_views.tcl]

# Registers on port paths
set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk hclk}} continue
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only]
  } else {
    set pins [get_fanin -to $port -startpoints_only]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Arrivals by leaf net
set lines {}
foreach clock {clk hclk} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock == 1"] {
    if {$clock ni [lmap item [get_property $pin clocks] {get_full_name $item}]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      set time [block_arrival $pin [[$inst getMaster] getName] $clock $lib_corner ""]
    } else {
      set time [clock_arrival $pin $clock]
    }
    set leaf [get_full_name [get_nets -of_objects $pin]]
    set group $leaf
    # A leaf net of the tree below a tap is named after the tap's net.
    regexp {^(?:clknet_(?:leaf_)?\d+_)?(clock_[a-z]+_[a-z0-9]+|hclk)} $leaf -> group
    dict lappend sinks $group [list [get_full_name [get_cells -of_objects $pin]] $time [[$inst getMaster] isBlock]]
  }
  set registers {}
  dict for {group items} $sinks {
    foreach item $items {
      lassign $item name time macro
      if {!$macro} {
        dict set registers $name $time
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  lappend lines "clock $clock corner $lib_corner registers [dict size $registers] mean [format %.1f $mean]\
    min [format %.1f [tcl::mathfunc::min {*}[dict values $registers]]] max [format %.1f [tcl::mathfunc::max {*}[dict values $registers]]]"
  foreach group [lsort [dict keys $sinks]] {
    set times [lmap item [dict get $sinks $group] {lindex $item 1}]
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "group %-22s sinks %4d mean %7.1f min %7.1f max %7.1f skew %6.1f from mean %+6.1f" \
      $group [llength $times] $average [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [expr {$average - $mean}]]
  }
  set worst 0.0
  set worst_name ""
  set count 0
  dict for {name time} $registers {
    if {![dict exists $port_registers $name]} continue
    incr count
    if {abs($time - $mean) > abs($worst)} {
      set worst [expr {$time - $mean}]
      set worst_name $name
    }
  }
  if {!$count} {
    error "clock report: no port registers on $clock"
  }
  lappend lines "port registers $clock: $count, furthest from the mean [format %+.1f $worst] ps at $worst_name"
}
set report [open [file join $results clock_[file rootname $database]_$lib_corner.txt] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
