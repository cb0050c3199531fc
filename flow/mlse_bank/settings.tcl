# Detector bank top: layout settings by stage

# Views
set lib_corner SS

# Constraints
# Inputs bounded by set_max_delay alone, with no port delay
set async_inputs {rst_n hresetn}

# Floorplan
# Eight partitions in a row between a west block and an east gap, with a
# north strip for the sample fan-out and broadcast pipeline and a south strip
# for decision collection.
set site asap7sc7p5t
set core_margin 1.08
set west_block_width 30.0
set east_gap 4.0
set north_strip 10.0
set south_strip 12.0
set channel_target 10.0
set channel_limit 12.0
set die_aspect_range {5.5 7.0}
# The partitions fill most of the core, so the top's utilization follows
# from their size, the channels and the strips.
set utilization_target 75.0
set utilization_tolerance 3.0

# Partitions
# Partition offsets are kept on a 0.432 um step, a common multiple of the
# site width and the M5 track pitch, so that their pins land on the top's tracks.
set partition_pattern u_detector_*
set partition_count 8
set partition_step 0.432
set macro_halo 1.08
set west_block_cells {u_register_file* u_config_crossing* u_status_crossing* u_target_unit* u_core_control* u_*reset_sync*}
# Flat synthesis leaves most of the block's logic with names of its own, so
# such a cell joins the block when more of the cells on its nets are members
# than named cells outside it.
set unnamed_cells {_*}
# Repeaters that later stages add this close to a region may join its group.
# The tree builder left the fabric clock's leaf buffers up to 5 um outside
# the west block, and port buffers start at their pin.
set group_reach 8.0
set far_stage_pattern u_collect_%d.u_far_stage*
set far_stage_box {8.0 8.0}
set far_stage_tolerance 6.0

# Pins
set pin_layer_north_south M5
set pin_layer_east_west M4
set pins_above_partition {eq_count_%d* eq_data_%d*}
set pins_below_partition {dec_valid_%d dec_symbols_%d*}
set pins_north {eq_* est_*}
set pins_north_west_end {est_*}
set pins_south {dec_*}
set pins_east {}
set pins_west {h* clk rst_n scan_en test_mode scan_in* scan_out*}

# Taps and power grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_distance_limit 30
set rail_layer M1
set cap_rail_layer M2
set rail_width 0.018
set strap_layers {M5 M6 M7}
set strap_widths {0.12 0.288 0.544}
set strap_spacings {0.072 0.096 0.128}
# With M7 straps at 10.8 um the partitions' M6 pins dropped 1.15% between
# their vias up to M7, each partition drawing its own run's 33.6 mW, over
# the top's 1.0% share.
set strap_pitches {5.4 5.4 5.4}
set strap_offsets {0.3 0.513 2.0}
set supply_pin_layer M7
set partition_supply_layers {M6 M7}
set macro_supply_layers {M4 M5}
# The kit's rules want V6 cuts further apart than the via generator puts them.
set upper_cut_pitch 0.078

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Scan
# Top chain c walks east through the north strip to partition c/2, runs
# through that partition's chain c%2 and the top flops beside it, and walks
# back west. The west block's core and fabric flops take the last two chains.
set scan_enable_port scan_en
set scan_in_ports scan_in*
set scan_out_ports scan_out*
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set chain_length_limit 3500
# No scan hop may be longer than this, in microns. The bar guards the chain
# plan: its longest needed hop crosses the partition row with up to half a
# partition width along it (165 um in run place-6), while a hop that skips a
# column is two pitches (219 um).
set scan_hop_limit 180.0
# The stitch keeps this far inside the limit, judging each hop where
# legalization will put its flops, because legalization then moved hops
# up to 3 um from those places.
set scan_hop_margin 5.0
set synchronizer_first_stage {*meta_q*}
set west_chains {clk hclk}
set west_head_flops 1
set west_tail_flops 1

# Placement
set place_density 0.6
set place_seed 1

# Clock tree
# Clock wires are estimated on M5, where the spine and the trees are routed,
# because the platform's own clock value is nearly three times its resistance.
set clock_wire_layer M5
# From the clock tree on, wires are priced as the extraction rules foretell them. On release 1.1's
# routed top at SS, the layer values put the registers' clock 0.09 to 0.11 ns later than the top's
# extraction, and a west block register 7 ps after a channel register where extraction has it 15 ps
# before (717 and 710 ps estimated, 606 and 621 ps extracted); the rules' estimates gave 582 and
# 594 ps. The tree's balance and the hold repair of the sample and estimate inputs, whose launch is
# timed with the 5% derates over the whole insertion, both worked on those arrivals.
set estimates_from_rules 1
set scan_enable_fanout_limit 64
# Their nets are repaired for slew and load with the case analysis lifted.
set case_ports {scan_en test_mode}
set port_buffer BUFx2_ASAP7_75t_L
set constant_port_drivers 1

# Limit repair
# From the clock tree on, the router's repair also buffers nets into and over the partitions against
# switching neighbours, which no sign-off limit asks for. On the global routes it buffered 2,124 to
# 2,238 nets with about 2,500 cells (some 180 um2), and the count swung by a thousand between layouts
# of nearly the same netlist. The top leaves these cures out and repairs slew, load and fanout alone.
set noise_cures 0

# Timing repair from the clock tree on, in ps
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 10

# Global routing
set routing_adjustment 0.25
# Setup repair takes out no buffers here, because the limit repair after hold repair puts slow ones
# back. In a trial of the 950 MHz top without hold pads (hold-1) 156 went out and 137 came back,
# and partition 7's reset input fell to -48 ps at SS.
set global_route_keeps_buffers 1
# Hold repair at the global-route stage pads ends that already meet its margin. On release 1.1's
# 950 MHz top it gave every sample and estimate input outside partition 0 another 7 to 25 ps at FF,
# and their hold cells lie on the 950 MHz ECO's setup paths. These inputs meet the margin from the
# clock-tree stage on, so they are held through that repair.
set unpadded_inputs {eq_* est_valid est_subcarrier* est_power*}
set antenna_diode {}
# Power recovery (recover_power in flow/common.tcl) in the 950 MHz grade, on the global
# routes after setup repair, with the partition's margin of 25 ps. Repair at placement sizes
# for the estimates' -460 ps and leaves over 100 ps after the clock tree: in the layouts of
# e415bb2 it left 175 scan flops at x4 (30 at 850 MHz), and the top's cell area at 1,399.5 um2,
# over release 1.2's goal of 1,387.3 um2.
if {[info exists ::env(MLSE_GRADE)] && $::env(MLSE_GRADE) == 950} {
  set recover_power_percent 100
  set recover_power_margin_global_route 25
  set recover_power_retries 2
  set recover_power_retry_step 5
  # Cells are only sized. A trial that let it take buffers out as well (827 of them) ended
  # 265 ps short at SS once hold and limit repair had run.
  set recover_power_global_route_options {-skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning}
}

# Detailed routing
set route_iterations 64
# After routing, setup and hold are repaired once more on sign-off's parasitics,
# to 5 and 8 ps (run record top-1). On the same parasitics sign-off read the
# 950 MHz top's estimate inputs 3.6 ps worse than the router did, since it takes
# another reference register for the port budgets (run record flat-2), so hold
# keeps 8 ps. Every end below that is an input.
set signoff_repair_margins {5 8}
set hold_pad_cell HB1xp67_ASAP7_75t_R

# Finish
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set route_violation_limit 0
