name,figure,value
mlse_bank,bench_cycles,2990
mlse_bank,bench_decisions_per_cycle,4.8
mlse_bank,bench_latency_cycles,246
mlse_bank,cell_area_um2,1407.6
mlse_bank,core_area_um2,126825
mlse_bank,die_area_um2,129074
mlse_bank,excepted_endpoints,1420
mlse_bank,exceptions,16
mlse_bank,hold_slack_ns,0.012067
mlse_bank,max_delays_ns,1.176
mlse_bank,period_ns,1.176
mlse_bank,power_mw,273.72
mlse_bank,setup_slack_ns,0.18588
mlse_bank,synth_cells,4815
mlse_bank,timed_endpoints,8938
mlse_bank,wire_length_um,153846
mlse_bank_950,bench_cycles,3035
mlse_bank_950,bench_decisions_per_cycle,4.8
mlse_bank_950,bench_latency_cycles,246
mlse_bank_950,cell_area_um2,1387.21
mlse_bank_950,core_area_um2,126825
mlse_bank_950,die_area_um2,129074
mlse_bank_950,excepted_endpoints,1420
mlse_bank_950,exceptions,16
mlse_bank_950,hold_slack_ns,0.010438
mlse_bank_950,max_delays_ns,1.052
mlse_bank_950,period_ns,1.052
mlse_bank_950,power_mw,292.962
mlse_bank_950,setup_slack_ns,0.142094
mlse_bank_950,synth_cells,4814
mlse_bank_950,timed_endpoints,8938
mlse_bank_950,wire_length_um,137347
mlse_bank_eco,bench_cycles,2990
mlse_bank_eco,bench_decisions_per_cycle,4.8
mlse_bank_eco,bench_latency_cycles,246
mlse_bank_eco,cell_area_um2,1396.41
mlse_bank_eco,core_area_um2,126825
mlse_bank_eco,die_area_um2,129074
mlse_bank_eco,eco_cells,970
mlse_bank_eco,excepted_endpoints,1420
mlse_bank_eco,exceptions,16
mlse_bank_eco,hold_slack_ns,0.012067
mlse_bank_eco,max_delays_ns,1.176
mlse_bank_eco,period_ns,1.176
mlse_bank_eco,power_mw,273.825
mlse_bank_eco,setup_slack_ns,0.070224
mlse_bank_eco,synth_cells,4815
mlse_bank_eco,timed_endpoints,8938
mlse_bank_eco,wire_length_um,167398
mlse_bank_eco_950,bench_cycles,3035
mlse_bank_eco_950,bench_decisions_per_cycle,4.8
mlse_bank_eco_950,bench_latency_cycles,246
mlse_bank_eco_950,cell_area_um2,1368.86
mlse_bank_eco_950,core_area_um2,126825
mlse_bank_eco_950,die_area_um2,129074
mlse_bank_eco_950,eco_cells,928
mlse_bank_eco_950,excepted_endpoints,1420
mlse_bank_eco_950,exceptions,16
mlse_bank_eco_950,hold_slack_ns,0.010438
mlse_bank_eco_950,max_delays_ns,1.052
mlse_bank_eco_950,period_ns,1.052
mlse_bank_eco_950,power_mw,293.043
mlse_bank_eco_950,setup_slack_ns,0.018679
mlse_bank_eco_950,synth_cells,4814
mlse_bank_eco_950,timed_endpoints,8938
mlse_bank_eco_950,wire_length_um,150970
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
mlse_detector_950,bench_cycles,3035
mlse_detector_950,bench_decisions_per_cycle,4.8
mlse_detector_950,bench_latency_cycles,246
mlse_detector_950,cell_area_um2,4691.98
mlse_detector_950,core_area_um2,11293.3
mlse_detector_950,die_area_um2,11759.1
mlse_detector_950,excepted_endpoints,0
mlse_detector_950,exceptions,4
mlse_detector_950,hold_slack_ns,0.007566
mlse_detector_950,period_ns,1.052
mlse_detector_950,power_mw,35.8847
mlse_detector_950,setup_slack_ns,0.060414
mlse_detector_950,synth_cells,30101
mlse_detector_950,timed_endpoints,25922
mlse_detector_950,wire_length_um,180448
