# Stand-alone SDC: no helper, plain port delays, and a clean read against the netlist

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]

set sdc $::env(SDC_FILE)
set stream [open $sdc]
set text [read $stream]
close $stream

# Text
set faults {}
foreach line [split $text \n] {
  if {[regexp {^\s*source\M} $line]} {
    lappend faults "a source line: $line"
  }
  if {[string match */opt/signoff* $line]} {
    lappend faults "a reference to the sign-off helper: $line"
  }
  if {[regexp {^\s*set_(input|output)_delay\M} $line]
      && ![regexp {^\s*set_(input|output)_delay\s+-?[0-9.]+\s+-clock\s+\[get_clocks \{\w+\}\]} $line]} {
    lappend faults "a port delay that is not a number against a clock: $line"
  }
}
set delays [regexp -all -line {^\s*set_(input|output)_delay\M} $text]
if {!$delays} {
  lappend faults "no port delays"
}
if {[llength $faults]} {
  error "sdc check: $sdc has [llength $faults] faults, the first [lindex $faults 0]"
}

# Read back against the netlist, with every corner it was written at
set timing_corners {SS TT FF}
read_views
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set problems [regexp -all -line {^\[(WARNING|ERROR)} $messages]
incr problems -[regexp -all -line {^\[WARNING STA-1122\]} $messages]
if {$problems} {
  error "sdc check: $problems warnings while reading $sdc"
}

# OpenROAD passes no clock edge through a clock gate whose test enable is held at 1, so in
# scan shift it leaves the gated registers untimed. There only the reading is checked.
if {$::env(HANDOFF_CHECK_SETUP)} {
  check_constraints
}
puts "sdc check: $sdc reads back cleanly against $::env(HANDOFF_NETLIST), $delays port delays"
