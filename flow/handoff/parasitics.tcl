# Parasitics of a sign-off run. Any warning stops the session, because a net that the
# file does not name (a layout changed since the run) would be timed without its wires.
# The slow and fast libraries together give STA-1122 as in the flow's stages.
proc read_parasitics {file args} {
  utl::teeStringBegin
  read_spef {*}$args $file
  set messages [utl::teeStringEnd]
  set problems [regexp -all -line {^\[(WARNING|ERROR)} $messages]
  incr problems -[regexp -all -line {^\[WARNING STA-1122\]} $messages]
  if {$problems} {
    error "parasitics: $problems warnings while reading $file"
  }
}
