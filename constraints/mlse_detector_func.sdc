# Detector partition, mission mode (times in ps, loads in fF)

# speed grade: core_period and core_budget
source constraints/speed_grade.tcl

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate of the library cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Scan is off in mission mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port environment
# Timing views for the level above are written with no_port_drivers set, because a driving cell
# would count into every arc of the view.
set_load 5 [all_outputs]
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Every data port is registered inside the partition and at the top stage beside it, so each side gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [core_budget 50] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [core_budget 50] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
