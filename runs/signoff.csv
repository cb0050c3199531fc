name,figure,value
mlse_detector,bench_cycles,2990
mlse_detector,bench_decisions_per_cycle,4.8
mlse_detector,bench_latency_cycles,246
mlse_detector,cell_area_um2,4662.55
mlse_detector,core_area_um2,11293.3
mlse_detector,die_area_um2,11759.1
mlse_detector,excepted_endpoints,0
mlse_detector,exceptions,4
mlse_detector,hold_slack_ns,0.011832
mlse_detector,period_ns,1.176
mlse_detector,power_mw,33.5763
mlse_detector,setup_slack_ns,0.066257
mlse_detector,synth_cells,29619
mlse_detector,timed_endpoints,25922
mlse_detector,wire_length_um,177458
