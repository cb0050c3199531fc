# Clock arrivals at the top and the partitions' own insertion delay

# Arrival of a clock's rising edge at a pin, midway between early and late,
# at the given scene or the only one
proc clock_arrival {pin clock {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_arrival {*}$options -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock arrival: no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# The partition's timing view gives the shortest and longest clock tree path
# inside it against the slew at its clock pin. We take the middle of the two
# at the pin's own slew, as for a register's arrival.
proc insertion_delay {cell library slew} {
  set file [open $library]
  set text [read $file]
  close $file
  if {![regexp "cell *\\(\"?$cell\"?\\)" $text]} {
    error "insertion delay: $library holds no cell $cell"
  }
  set delays {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type *: *KIND_clock_tree_path;\s*cell_rise\((\w+)\) *\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "insertion delay: $library gives no $kind clock tree path for $cell"
    }
    set values [split $values ,]
    if {[llength $values] == 1} {
      lappend delays [lindex $values 0]
      continue
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) *\{\s*variable_1 *: *input_net_transition;\s*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "insertion delay: $library gives no slew index for template $template"
    }
    set index [split $index ,]
    set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
    for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $slew} {incr point} {}
    set low [lindex $index [expr {$point - 1}]]
    set high [lindex $index $point]
    set share [expr {double($slew - $low) / ($high - $low)}]
    lappend delays [expr {[lindex $values [expr {$point - 1}]] * (1 - $share) + [lindex $values $point] * $share}]
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

# The timing view of a block at a corner, as the layout stages read it
proc block_view {cell corner} {
  set libraries $::env(ADDITIONAL_LIBS)
  if {[info exists ::env(ADDITIONAL_LIBS_$corner)]} {
    set libraries $::env(ADDITIONAL_LIBS_$corner)
  }
  foreach library $libraries {
    set file [open $library]
    set text [read $file]
    close $file
    if {[regexp "cell *\\(\"?$cell\"?\\)" $text]} {
      return $library
    }
  }
  error "block view: no timing view of $cell among $libraries"
}

# Arrival at a block's clock pin plus the block's own insertion delay. The
# scene is empty where one corner is loaded.
proc block_arrival {pin cell clock corner scene} {
  set slew [get_property $pin slew_max_rise]
  expr {[clock_arrival $pin $clock $scene] + [insertion_delay $cell [block_view $cell $corner] $slew]}
}
