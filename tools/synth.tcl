# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR SDC [reset=PORT] [blackbox=MODULE] [keep=MODULE] [lib=VIEW] FILE...

lassign $argv level out_dir sdc
set sources {}
set box_options {}
set resets {}
set views {}
set kept {}
foreach word [lrange $argv 3 end] {
    if {[string match blackbox=* $word]} {
        lappend box_options -blackbox [string range $word 9 end]
    } elseif {[string match reset=* $word]} {
        lappend resets [string range $word 6 end]
    } elseif {[string match keep=* $word]} {
        lappend kept [string range $word 5 end]
    } elseif {[string match lib=* $word]} {
        lappend views [string range $word 4 end]
    } else {
        lappend sources $word
    }
}
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# slow corner libraries
# The first file sets the time unit (ps), so the SRAM view, which is in ns, comes last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
# The clock gate wrapper instantiates the RVT gate, and the RVT flops may serve where timing is slack.
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
read_liberty $lib_dir/fakeram7_128x64.lib
foreach view $views {
    read_liberty $view
}

# Only flops with a scan twin are used, so that the layout flow can swap every DFFHQN for an SDFH.
# Scan flops, latches and the asynchronous flop stay out of the mapping.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL*}

# Registers keep their RTL names and are neither merged nor dropped when constant, so that the
# sign-off netlist comparison pairs them by name, and registers never hold the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $resets]} { set_reset_inputs $resets }

# A reset synchronizer keeps its borders, so that its test-mode bypass stays a cell of its own and the
# raw reset never reaches a flop's D logic outside the synchronizer.
if {[llength $kept]} { set_keep_hierarchy -ports {*}$kept }

read_rtl -top $level -include rtl -ignore_assertions {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 150 ps inside every clock (the SDC's 35 ps of setup uncertainty plus 150), because
# placement, scan and the clock tree take that much and the tool would otherwise spend all spare time on area.
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 185 $clock
}

synthesize -effort high -stages $out_dir/stages

# reports against the SDC's own uncertainty
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 35 $clock
}

write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_worst_slack -max > $out_dir/slack.rpt
