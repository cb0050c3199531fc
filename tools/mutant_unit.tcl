# Synthesis of a proof unit: gatesyn tools/mutant_unit.tcl TOP OUT_DIR FILE...
# No timing goal. Every register stays, constant or not, and keeps its name and polarity, so that the
# checker finds each one in both designs.

lassign $argv top out_dir
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram7_128x64.lib

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_rtl -top $top -ignore_assertions {*}$sources
synthesize -stages $out_dir/stages
write_netlist $out_dir/net.v
