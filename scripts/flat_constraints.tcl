# The top's constraints as read with each partition as its timing view, one corner and mode a
# session, written out for the flat timing session (scripts/flat_timing.tcl).
#
# The constraints choose each clock's reference register by its clock arrival (at_mean_arrival):
# the register nearest to the mean arrival of the clock's registers. Sign-off times the top with
# the partitions as their views, so only the top's own registers count. In the flat view the
# partitions' registers would count too and move the reference of the core clock into a
# partition; and before the parasitics are read, every arrival is that of unloaded wires. So the
# constraints are read here, in the view and with the parasitics that sign-off uses, and the
# flat session reads them as written, with every reference register named.

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set constraints_file $::env(FLAT_CONSTRAINTS)
file delete -force $constraints_file

foreach name {PROPAGATED_CLOCKS PARTITION_MODULE} {
  if {![info exists ::env($name)]} {
    error "flat constraints: $name is not set"
  }
}
foreach input [list $::env(TOP_NETLIST) $::env(PARTITION_LIB) $::env(TOP_SPEF) $::env(SDC_FILE)] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "flat constraints: missing input $input"
  }
}

# Technology and cell abstracts, which the timer needs before a netlist
foreach lef $::env(LEF_FILES) {
  if {![file isfile $lef]} {
    error "flat constraints: missing input $lef"
  }
  read_lef $lef
}

set lib_corner [dict get {slow SS fast FF} $corner]
set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${lib_corner}_nldm_2\[12\]????.lib*]
if {[llength $libs] != 15} {
  error "flat constraints: [llength $libs] cell libraries found for $lib_corner, 15 expected"
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $::env(PARTITION_LIB)

read_verilog $::env(TOP_NETLIST)
link_design mlse_bank
set partitions [get_cells -quiet -filter "ref_name == $::env(PARTITION_MODULE)" *]
if {![llength $partitions]} {
  error "flat constraints: no instance of $::env(PARTITION_MODULE) in the top"
}

# Parasitics first, so that the clock arrivals are the extracted ones
proc read_parasitics {} {
  utl::teeStringBegin
  read_spef $::env(TOP_SPEF)
  set messages [utl::teeStringEnd]
  if {[regexp -all -line {^\[(WARNING|ERROR)} $messages]} {
    error "flat constraints: warnings while reading $::env(TOP_SPEF)"
  }
}
read_parasitics

if {$::env(PROPAGATED_CLOCKS)} {
  set ::clock_tree_built 1
}
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
if {[regexp -all -line {^\[(WARNING|ERROR)} $messages]} {
  error "flat constraints: warnings while reading $::env(SDC_FILE)"
}

write_sdc -no_timestamp $constraints_file
if {![file isfile $constraints_file] || [file size $constraints_file] == 0} {
  error "flat constraints: nothing written to $constraints_file"
}

# Each clock's reference register, as chosen
set references {}
set stream [open $constraints_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> kind clock pin]} {
    dict set references $clock $pin 1
  }
}
close $stream
if {$::env(PROPAGATED_CLOCKS) && ![dict size $references]} {
  error "flat constraints: no reference register in the constraints with the clock tree built"
}
foreach clock [lsort [dict keys $references]] {
  puts "$corner $::env(FLAT_MODE) reference $clock: [join [dict keys [dict get $references $clock]] { }]"
}
