# Netlists, with and without supplies, and the abstract of a routed level

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]

read_db $::env(HANDOFF_DB)
write_verilog $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

# The top's abstract is written as the partition's is in flow/views.tcl. The
# partition keeps the abstract that the top was built on.
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
