# Flat timing of the bank with every partition linked from its netlist, one corner and mode a session

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partition_module $::env(PARTITION_MODULE)
set report_file $::env(FLAT_REPORT)
file delete -force $report_file

# Messages of a command, caught to stop on any warning
proc catch_begin {} {
  sta::redirect_string_begin
}
proc catch_end {} {
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  return $messages
}

foreach name {PARASITICS PROPAGATED_CLOCKS PARTITION_COUNT} {
  if {![info exists ::env($name)]} {
    error "flat timing: $name is not set"
  }
}
foreach input [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) $::env(SDC_FILE)] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "flat timing: missing input $input"
  }
}

# Libraries of the corner
set lib_corner [dict get {slow SS fast FF} $corner]
set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${lib_corner}_nldm_2\[12\]????.lib*]
if {[llength $libs] != 15} {
  error "flat timing: [llength $libs] cell libraries found for $lib_corner, 15 expected"
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Design, linked flat through the partition netlist
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mlse_bank
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition_module} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] != $::env(PARTITION_COUNT)} {
  error "flat timing: [llength $partitions] instances of $partition_module, $::env(PARTITION_COUNT) expected"
}

# Constraints
# The top's own SDC times the flat design. The SRAM has a typical view only,
# so it keeps the doubled derate of the partition constraints.
# With the trees built, port delays count from the mean clock arrival at the port registers.
if {$::env(PROPAGATED_CLOCKS)} {
  set ::clock_tree_built 1
}
catch_begin
read_sdc $::env(SDC_FILE)
set messages [catch_end]
if {[regexp -all -line {^(\[(WARNING|ERROR)|Warning|Error)} $messages]} {
  error "flat timing: warnings while reading $::env(SDC_FILE)"
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
if {$::env(PROPAGATED_CLOCKS)} {
  set_propagated_clock [all_clocks]
}

# Parasitics of each level
# A SPEF from another version of the netlist names nets or pins that are not
# there, which the reader only warns about, so any warning stops the session.
catch_begin
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}
set messages [catch_end]
if {[regexp -all -line {^(\[(WARNING|ERROR)|Warning|Error)} $messages]} {
  error "flat timing: warnings while reading the SPEF files"
}

# Every net with a load must carry parasitics. Nets with no load, such as
# unused inputs and dangling buffer outputs, and the constant nets of tie
# cells have none in an estimated SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set objects [get_pins -quiet $name]
  if {![llength $objects]} {
    set objects [get_ports -quiet $name]
  }
  if {![llength $objects]} {
    error "flat timing: cannot read annotation line '$line'"
  }
  if {[llength [get_pins -quiet $name]]} {
    if {[string match TIE* [get_property [get_cells -of_objects $objects] ref_name]]} continue
    set net [get_nets -quiet -of_objects $objects]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] \n]
  error "flat timing: [llength $missing] loaded nets without parasitics, such as [lindex $missing 0]"
}

# Each SPEF must also cover its own level's loaded nets. A top net that enters a
# partition is one net in the flat view, so the partition's SPEF alone makes it
# look annotated in the report above.
proc spef_nets {file} {
  set names {}
  set nets {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names "*$index" [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set nets [string map {\\ {}} $name] 1
    }
  }
  close $stream
  if {![dict size $nets]} {
    error "flat timing: no D_NET in $file"
  }
  return $nets
}

proc uncovered_nets {nets spef_nets prefix} {
  set missing {}
  foreach net $nets {
    set pins [get_pins -quiet -of_objects $net]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {!$loads} continue
    set tied 0
    foreach pin $pins {
      if {[get_property $pin direction] eq "output" && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set tied 1
      }
    }
    if {$tied} continue
    set name [string map {\\ {}} [get_full_name $net]]
    if {$prefix ne ""} {
      set name [string range $name [string length $prefix] end]
    }
    if {![dict exists $spef_nets $name]} {
      lappend missing [get_full_name $net]
    }
  }
  return $missing
}

set top_missing [uncovered_nets [get_nets *] [spef_nets $::env(TOP_SPEF)] ""]
set first [lindex $partitions 0]
set partition_missing [uncovered_nets [get_nets $first/*] [spef_nets $::env(PARTITION_SPEF)] "$first/"]
foreach {level missing} [list top $top_missing partition $partition_missing] {
  if {[llength $missing]} {
    puts [join [lrange $missing 0 19] \n]
    error "flat timing: [llength $missing] loaded nets without parasitics in the $level SPEF, such as [lindex $missing 0]"
  }
}

# Slack overall and across partition pins
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {![regexp {/clk$} [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}

proc crossing {delay boundary} {
  set worst ""
  set total 0.0
  set count 0
  foreach path [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    incr count
  }
  if {!$count} {
    error "flat timing: no $delay path crosses a partition pin"
  }
  return [list $worst $total $count]
}

set report [open $report_file w]
puts $report "$corner $mode parasitics: $::env(PARASITICS), clocks [expr {$::env(PROPAGATED_CLOCKS) ? {propagated} : {ideal}}]"
set failed 0
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  lassign [crossing $delay $boundary] crossing_worst crossing_total crossing_count
  set line [format "%s %s %s: all paths worst %.1f ps TNS %.1f ps, %d crossing endpoints worst %.1f ps TNS %.1f ps" \
              $corner $mode $check $worst $total $crossing_count $crossing_worst $crossing_total]
  if {$worst < 0 || $crossing_worst < 0} {
    set failed 1
    append line " FAIL"
  }
  puts $line
  puts $report $line
}


# Each clock's reference register, as the constraints name it
set references {}
set stream [open $::env(SDC_FILE)]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> kind clock pin]} {
    dict set references $clock $pin 1
  }
}
close $stream
foreach clock [lsort [dict keys $references]] {
  set line "$corner $mode reference $clock: [join [dict keys [dict get $references $clock]] { }]"
  puts $line
  puts $report $line
}

# The worst path of each clock that lies wholly inside the top (from a top
# port or register to a top port or register), for comparison with sign-off,
# which times the partitions by their views
proc in_partition {name partitions} {
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      return 1
    }
  }
  return 0
}
set top_endpoints {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {![in_partition [get_full_name $pin] $partitions]} {
    lappend top_endpoints $pin
  }
}
lappend top_endpoints {*}[all_outputs]
set top_worst {}
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -to $top_endpoints -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $path startpoint]]
    if {[in_partition $start $partitions]} continue
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set key "$check [get_name $clock]"
    set slack [get_property $path slack]
    if {![dict exists $top_worst $key] || $slack < [lindex [dict get $top_worst $key] 0]} {
      dict set top_worst $key [list $slack $start [get_full_name [get_property $path endpoint]]]
    }
  }
}
if {![dict size $top_worst]} {
  error "flat timing: no path lies wholly inside the top"
}
foreach key [lsort [dict keys $top_worst]] {
  lassign [dict get $top_worst $key] slack start end
  set line [format "%s %s top %s: worst %.1f ps from %s to %s" $corner $mode $key $slack $start $end]
  puts $line
  puts $report $line
}

close $report

# Worst crossing paths in full, for the record
report_checks -through $boundary -path_delay max -format full -fields {capacitance slew} -digits 1 >> $report_file
report_checks -through $boundary -path_delay min -format full -fields {capacitance slew} -digits 1 >> $report_file
foreach key [lsort [dict keys $top_worst]] {
  lassign $key check clock
  lassign [dict get $top_worst $key] slack start end
  set options {}
  if {[llength [get_ports -quiet $start]]} {
    lappend options -from [get_ports $start]
  } else {
    lappend options -through [get_pins $start]
  }
  if {[llength [get_ports -quiet $end]]} {
    lappend options -to [get_ports $end]
  } else {
    lappend options -to [get_pins $end]
  }
  report_checks {*}$options -path_delay [dict get {setup max hold min} $check] \
    -format full -fields {capacitance slew} -digits 1 >> $report_file
}
if {$failed} {
  error "flat timing: negative slack at $corner $mode"
}
