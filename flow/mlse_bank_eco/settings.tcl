# Detector bank top, ECO revision: the base settings, with the decision pins on the east edge

source [file join [file dirname [file normalize [info script]]] .. mlse_bank settings.tcl]

# Pins
# The decision buses leave on the east edge, on the horizontal pin layer of
# the west edge. Each far collection stage sits on the core's south edge, so
# a bus can pass the stages east of its own only on their north side. The
# bus of partition 0, whose stage is farthest west, thus runs northmost, and
# partition 7's, nearest the edge, southmost. The pins follow that order
# from the south-east corner northward, so that no two buses cross.
set pins_below_partition {}
set pins_south {}
set pins_east {dec_*}
set pin_order_east {
  dec_valid_7 dec_symbols_7* dec_valid_6 dec_symbols_6* dec_valid_5 dec_symbols_5*
  dec_valid_4 dec_symbols_4* dec_valid_3 dec_symbols_3* dec_valid_2 dec_symbols_2*
  dec_valid_1 dec_symbols_1* dec_valid_0 dec_symbols_0*
}
# The first pin sits on the core's south edge. Pins are three M4 tracks
# apart, so 136 pins span 19.5 um: 12 um of the south strip and the rest
# beside partition 7.
set east_pin_first_y 1.08
set east_pin_pitch_tracks 3

# Repair
# Only the nets from each far collection stage to its ports, and the
# repeaters behind the estimate inputs, are repaired. Every other cell and
# net, the clock tree included, is held as routed.
set eco_ports {dec_*}
set eco_cell_limit 2000
set eco_inputs {est_valid est_subcarrier* est_power*}
# At half the period the estimate inputs had 13 ps of setup at SS in the
# flow, behind hold buffers that left them 71 ps of hold at FF, and flat
# timing, whose mean clock arrival counts the partitions' own registers,
# read them 15 ps worse. Their repair aims 40 ps inside the clock. The
# sample inputs keep more than 80 ps and stay as they are.
set eco_setup_margin 40

# The 950 MHz speed grade (MLSE_GRADE 950): at half of its 1.052 ns period the
# sample inputs kept no such room. In sign-off of the grade's first ECO layout,
# eq_data_2[21] to u_sample_stage_2.data_out[21] had +2.7 ps at SS behind six
# hold cells of the base's repair (about 0.33 ns), and flat timing read it at
# -5.4 ps. In that grade the sample inputs whose paths come within 15 ps of the
# clock at placement are repaired as well. All of them open, the repair resized
# 1,543 cells, and the 306 within 40 ps took 1,353, so that the ECO went over its
# bound of 2,000 changed instances either way.
set eco_tight_inputs {}
set eco_tight_margin 15
if {[info exists ::env(MLSE_GRADE)] && $::env(MLSE_GRADE) == 950} {
  set eco_tight_inputs {eq_count_* eq_data_*}
  # The estimate inputs keep up to 0.35 ns of hold cells from the base's clock-tree stage, and
  # the repair may not size them. On the layouts of 57977f8 sign-off read their setup at SS
  # from -6.9 to +19.2 ps, with 49 to 61 ps of hold at FF, and the router read est_power[8]
  # 7.4 ps better. After routing, a hold cell on such a chain is sized down a step while
  # the router's setup is under 20 ps and its hold at FF keeps 12 ps above the hold floor.
  set input_hold_trim [list $eco_inputs 20 12]
}

# Limit repair
# The decision buses cross the row to the east edge, about 800 um from partition 0, and without
# the router's cures against switching neighbours their edges came too slow: on a 950 MHz base
# laid out without them, partitions 0 to 3 ended 38 to 45 ps short at SS. The repair of the
# chains takes them back. The later stages leave them out as the base does, since with them the
# router's repair after detailed routing buffered 365 nets and resized 580 cells outside the chains.
set eco_noise_cures 1

# Estimates
# The ECO repairs the decision buses on placement estimates, before their routes exist. On the
# same base at 850 MHz, partition 2's bus kept +47 ps at repair and came out at -10 ps routed with the
# estimates that the extraction rules foretell, and kept +16 ps and came out at +80 ps with the
# layer values. The ECO therefore keeps the layer values, whose excess covers the buses' routes.
set estimates_from_rules 0
