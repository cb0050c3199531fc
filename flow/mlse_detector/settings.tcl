# Detector partition: layout settings by stage

# Views
set lib_corner SS

# Constraints
# Inputs bounded by set_max_delay alone, with no port delay
set async_inputs {}

# Floorplan
# Sized from the synthesized netlist plus the scan flops and taps, at the
# utilization target. Redo both when synthesis changes the cell area.
set site asap7sc7p5t
set core_width 96.822
# 432 rows, so that the north SRAMs' pins land on M4 tracks (a multiple of
# 48 nm) while the SRAMs stay flush with the core.
set core_height 116.64
set core_margin 1.08
set utilization_target 54.0
set utilization_tolerance 2.0

# Macros
# Sample RAMs go in the north corners and survivor RAMs in the south ones,
# flush with the core. Pins sit on the macro's left edge, so the west copies
# are turned to face the engines. Every copy is flipped upside down because
# only then do its pins land on M4 tracks at the core's corners.
set macro_places {
  *sample_ram_0*   north_west R180
  *sample_ram_1*   north_east MX
  *survivor_ram_0* south_west R180
  *survivor_ram_1* south_east MX
}
set macro_halo 0.54
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_R
set hold_room_density 0.5

# Pins
set pin_layer_north_south M5
set pin_layer_east_west M4
set pins_north {in_count* in_data* tgt_* rst_n bank_rst_n scan_en test_mode scan_in* scan_out*}
set pins_south {clk dec_* stat_*}
set pins_east {}
set pins_west {}

# Taps and power grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_distance_limit 30
set rail_layer M1
set cap_rail_layer M2
set rail_width 0.018
set strap_layers {M5 M6}
set strap_widths {0.12 0.288}
set strap_spacings {0.072 0.096}
set strap_pitches {5.4 5.4}
set strap_offsets {0.3 0.513}
set supply_pin_layer M6
set macro_supply_layers {M4 M5}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Scan
set scan_enable_port scan_en
set scan_in_ports scan_in*
set scan_out_ports scan_out*
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set chain_length_limit 3500
# No scan hop may be longer than this, in microns. The longest hop the
# chains need runs from the scan pins at the north-east corner to the first
# lane of the west band, below the north-west SRAM, about 130 um. As at the
# top, the bar checks the chain plan, and timing has ample room at this length.
set scan_hop_limit 150.0
set synchronizer_first_stage {}

# Placement
set place_density 0.62
set place_seed 1

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, because the
# platform's own clock value is nearly three times its resistance.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
# Each SRAM's own clock gate, once it stands beside a leaf driver, drives the
# wire to its SRAM (up to about 50 um), which a leaf buffer drove before.
set macro_clock_gate_cell ICGx4_ASAP7_75t_L
# Leaf clusters of up to 64 registers within 60 um. Left to itself the tree
# builder filled the 950 MHz partition's leaves to 37 to 49 registers once the
# placement had moved (191 buffers, against 152 in release 1.1), and its clock
# network drew 0.22 mW more (run record power-1).
set clock_tree_options {-sink_clustering_size 64 -sink_clustering_max_diameter 60}
set scan_enable_fanout_limit 64
# Their nets are repaired for slew and load with the case analysis lifted, as
# at the top. Without it the scan-enable tree of the 850 MHz partition slewed
# at 0.325 ns against the 0.32 ns limit in sign-off (run record power-1).
set case_ports {scan_en test_mode}
set port_buffer BUFx2_ASAP7_75t_L

# Timing repair from the clock tree on, in ps
set repair_corners {SS FF}
set setup_margin 10
# SRAM inputs ask for 50 ps of hold at every corner, so the extra margin
# covers only the gap between estimates and extraction.
set hold_margin 10
# Cells that setup repair may not take as buffers (see repair_setup in
# flow/common.tcl): the hold cells, in both grades. Setup repair, mostly
# timing-driven placement's own, had left 392 HB1xp67 in the 850 MHz
# partition and 345 in the 950 MHz one (run record place-7). Hold repair
# still takes them, and also sizes port buffers down to them.
set setup_repair_dont_use {HB*}

# Global routing
set routing_adjustment 0.25
set antenna_diode {}

# Detailed routing
set route_iterations 64

# Finish
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set route_violation_limit 0

# Power recovery (recover_power in flow/common.tcl, run record power-1)
# repair_timing -recover_power gives spare setup slack back for power after
# the repair on the global routes and again on the extracted wires of the
# detailed routes. All paths with slack take part. A third recovery in the
# clock-tree stage saved less in trials (run record power-1).
set recover_power_percent 100
# The margin kept at SS, in ps, on each stage's own wires. Both readings lie
# below sign-off's at every endpoint within 200 ps of the worst (global-route
# estimates by at least 2.0 ps at 850 MHz and 4.1 ps at 950 MHz, the flow's
# extraction by at least 2.9 and 0.3 ps), so sign-off keeps at least the
# margin: setup_margin's 10 ps, which the flow keeps everywhere else, plus
# 15 ps for a layout change to move the worst path without failing sign-off
# (the partition's sign-off setup moved by 12.1 ps, +66.3 to +54.2 ps at 850
# MHz, between release 1.1 and dacc093 on the same netlist) and for the
# reroute after recovery (-3.3 to +0.8 ps in trials). See flow/README.rst.
set recover_power_margin_global_route 25
set recover_power_margin_routed 25
# A recovery that ends a few tenths of a ps under its margin is taken back
# whole; in trials that happened to the routed run in 8 of 18 layouts (at 15
# to 25 ps), and a run 5 or 10 ps higher stuck. Two retries, 5 ps apart.
set recover_power_retries 2
set recover_power_retry_step 5
# On routed wires cells are only sized in place: no new buffers, pin swaps or
# clones, which would need more new routes.
set recover_power_routed_options {-skip_buffering -skip_pin_swap -skip_gate_cloning}
# Hold on extracted wires: the flow's worst hold read 0.2 ps above sign-off's
# at FF in both grades (10.8/10.6 and 8.8/8.6 ps), so after recovery hold is
# repaired only below 2 ps, not below hold_margin (which covers estimates);
# hold repair on extracted wires pads every end within reach of its margin
# (543 hold buffers at 950 MHz in a trial for a 0.4 ps dip under 10 ps).
set recover_power_hold_margin_routed 2
