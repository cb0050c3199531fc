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
set pins_north {in_count* in_data* tgt_* rst_n scan_en test_mode scan_in* scan_out*}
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
set scan_enable_fanout_limit 64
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
