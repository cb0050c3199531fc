# Detector bank top, ECO revision, scan shift (times in ps, loads in fF)

# speed grade: core_period and core_budget
source constraints/speed_grade.tcl

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tester holds test mode and the scan enable high while it shifts, and drives both clocks at 100 MHz.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port environment
# Timing views for the level above are written with no_port_drivers set, because a driving cell
# would count into every arc of the view.
set_load 5 [all_outputs]
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set fabric_side [at_mean_arrival hclk]

# functional ports: 40% of the shift clock
set core_inputs [get_ports {eq_count_* eq_data_* est_valid est_subcarrier* est_power* scan_en test_mode}]
set core_outputs [get_ports {est_ready dec_valid_* dec_symbols_*}]
set_input_delay {*}$core_side -max 4000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 4000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# scan ports: 40% of the shift clock of the chain's own domain
# Chain 17 holds the west block's fabric flops and every other chain core flops, so each port is
# timed against its own chain's clock only.
set fabric_scan_inputs [get_ports {scan_in[17]}]
set fabric_scan_outputs [get_ports {scan_out[17]}]
set core_scan_inputs {}
foreach port [get_ports scan_in*] {
    if {[get_name $port] ne {scan_in[17]}} {
        lappend core_scan_inputs $port
    }
}
set core_scan_outputs {}
foreach port [get_ports scan_out*] {
    if {[get_name $port] ne {scan_out[17]}} {
        lappend core_scan_outputs $port
    }
}
set_input_delay {*}$core_side -max 4000 $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max 4000 $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs
set_input_delay {*}$fabric_side -max 4000 $fabric_scan_inputs
set_input_delay {*}$fabric_side -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_side -max 4000 $fabric_scan_outputs
set_output_delay {*}$fabric_side -min 0 $fabric_scan_outputs

# AHB-Lite: 40% of the shift clock
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set fabric_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fabric_side -max 4000 $fabric_inputs
set_input_delay {*}$fabric_side -min 0 $fabric_inputs
set_output_delay {*}$fabric_side -max 4000 $fabric_outputs
set_output_delay {*}$fabric_side -min 0 $fabric_outputs

# clock crossings
# Every transfer between the two clocks goes through a two-flop synchronizer, with held data that is
# stable until acknowledged, so only the wire and logic delay is bounded, to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from the fabric side.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# raw resets
# Both raw resets are asynchronous and reach reset synchronizers in the two domains, and rst_n
# also gates est_ready, so their delay is bounded to one core period, less est_ready's own budget.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
# The tester holds rst_n while it shifts, so that path takes the shift clock's period there.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n] -to [get_ports est_ready]
