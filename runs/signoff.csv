name,figure,value
mlse_bank,bench_cycles,2957
mlse_bank,bench_decisions_per_cycle,4.8
mlse_bank,bench_latency_cycles,246
mlse_bank,cell_area_um2,1327.13
mlse_bank,core_area_um2,126825
mlse_bank,die_area_um2,129074
mlse_bank,excepted_endpoints,1805
mlse_bank,exceptions,17
mlse_bank,hold_slack_ns,0.011057
mlse_bank,max_delays_ns,11.176
mlse_bank,period_ns,1.176
mlse_bank,power_mw,247.86
mlse_bank,setup_slack_ns,0.170465
mlse_bank,synth_cells,5459
mlse_bank,timed_endpoints,9850
mlse_bank,wire_length_um,144009
mlse_bank_950,bench_cycles,2997
mlse_bank_950,bench_decisions_per_cycle,4.8
mlse_bank_950,bench_latency_cycles,246
mlse_bank_950,cell_area_um2,1350.98
mlse_bank_950,core_area_um2,126825
mlse_bank_950,die_area_um2,129074
mlse_bank_950,excepted_endpoints,1805
mlse_bank_950,exceptions,17
mlse_bank_950,hold_slack_ns,0.011053
mlse_bank_950,max_delays_ns,11.052
mlse_bank_950,period_ns,1.052
mlse_bank_950,power_mw,264.53
mlse_bank_950,setup_slack_ns,0.005761
mlse_bank_950,synth_cells,5462
mlse_bank_950,timed_endpoints,9850
mlse_bank_950,wire_length_um,144024
mlse_bank_eco,bench_cycles,2957
mlse_bank_eco,bench_decisions_per_cycle,4.8
mlse_bank_eco,bench_latency_cycles,246
mlse_bank_eco,cell_area_um2,1372.49
mlse_bank_eco,core_area_um2,126825
mlse_bank_eco,die_area_um2,129074
mlse_bank_eco,eco_cells,1311
mlse_bank_eco,excepted_endpoints,1805
mlse_bank_eco,exceptions,17
mlse_bank_eco,hold_slack_ns,0.01105
mlse_bank_eco,max_delays_ns,11.176
mlse_bank_eco,period_ns,1.176
mlse_bank_eco,power_mw,248.129
mlse_bank_eco,setup_slack_ns,0.055333
mlse_bank_eco,synth_cells,5459
mlse_bank_eco,timed_endpoints,9850
mlse_bank_eco,wire_length_um,162518
mlse_bank_eco_950,bench_cycles,2997
mlse_bank_eco_950,bench_decisions_per_cycle,4.8
mlse_bank_eco_950,bench_latency_cycles,246
mlse_bank_eco_950,cell_area_um2,1358.93
mlse_bank_eco_950,core_area_um2,126825
mlse_bank_eco_950,die_area_um2,129074
mlse_bank_eco_950,eco_cells,1219
mlse_bank_eco_950,excepted_endpoints,1805
mlse_bank_eco_950,exceptions,17
mlse_bank_eco_950,hold_slack_ns,0.008646
mlse_bank_eco_950,max_delays_ns,11.052
mlse_bank_eco_950,period_ns,1.052
mlse_bank_eco_950,power_mw,264.661
mlse_bank_eco_950,setup_slack_ns,0.009848
mlse_bank_eco_950,synth_cells,5462
mlse_bank_eco_950,timed_endpoints,9850
mlse_bank_eco_950,wire_length_um,157536
mlse_detector,bench_cycles,2957
mlse_detector,bench_decisions_per_cycle,4.8
mlse_detector,bench_latency_cycles,246
mlse_detector,cell_area_um2,4703.8
mlse_detector,core_area_um2,11293.3
mlse_detector,die_area_um2,11759.1
mlse_detector,excepted_endpoints,0
mlse_detector,exceptions,4
mlse_detector,hold_slack_ns,0.011699
mlse_detector,period_ns,1.176
mlse_detector,power_mw,30.3302
mlse_detector,setup_slack_ns,0.046206
mlse_detector,synth_cells,29723
mlse_detector,timed_endpoints,25934
mlse_detector,wire_length_um,180034
mlse_detector_950,bench_cycles,2997
mlse_detector_950,bench_decisions_per_cycle,4.8
mlse_detector_950,bench_latency_cycles,246
mlse_detector_950,cell_area_um2,4727.83
mlse_detector_950,core_area_um2,11293.3
mlse_detector_950,die_area_um2,11759.1
mlse_detector_950,excepted_endpoints,0
mlse_detector_950,exceptions,4
mlse_detector_950,hold_slack_ns,0.009469
mlse_detector_950,period_ns,1.052
mlse_detector_950,power_mw,32.3361
mlse_detector_950,setup_slack_ns,0.067566
mlse_detector_950,synth_cells,30223
mlse_detector_950,timed_endpoints,25934
mlse_detector_950,wire_length_um,181464
