name,figure,value
mlse_bank,bench_cycles,2957
mlse_bank,bench_decisions_per_cycle,4.8
mlse_bank,bench_latency_cycles,246
mlse_bank,cell_area_um2,1369
mlse_bank,core_area_um2,126825
mlse_bank,die_area_um2,129074
mlse_bank,excepted_endpoints,1425
mlse_bank,exceptions,17
mlse_bank,hold_slack_ns,0.01138
mlse_bank,max_delays_ns,11.176
mlse_bank,period_ns,1.176
mlse_bank,power_mw,274.982
mlse_bank,setup_slack_ns,0.198003
mlse_bank,synth_cells,4868
mlse_bank,timed_endpoints,9002
mlse_bank,wire_length_um,141292
mlse_bank_950,bench_cycles,2997
mlse_bank_950,bench_decisions_per_cycle,4.8
mlse_bank_950,bench_latency_cycles,246
mlse_bank_950,cell_area_um2,1370.78
mlse_bank_950,core_area_um2,126825
mlse_bank_950,die_area_um2,129074
mlse_bank_950,excepted_endpoints,1425
mlse_bank_950,exceptions,17
mlse_bank_950,hold_slack_ns,0.004739
mlse_bank_950,max_delays_ns,11.052
mlse_bank_950,period_ns,1.052
mlse_bank_950,power_mw,295.09
mlse_bank_950,setup_slack_ns,0.061454
mlse_bank_950,synth_cells,4893
mlse_bank_950,timed_endpoints,9002
mlse_bank_950,wire_length_um,144854
mlse_bank_eco,bench_cycles,2957
mlse_bank_eco,bench_decisions_per_cycle,4.8
mlse_bank_eco,bench_latency_cycles,246
mlse_bank_eco,cell_area_um2,1386.89
mlse_bank_eco,core_area_um2,126825
mlse_bank_eco,die_area_um2,129074
mlse_bank_eco,eco_cells,1220
mlse_bank_eco,excepted_endpoints,1425
mlse_bank_eco,exceptions,17
mlse_bank_eco,hold_slack_ns,0.01138
mlse_bank_eco,max_delays_ns,11.176
mlse_bank_eco,period_ns,1.176
mlse_bank_eco,power_mw,275.181
mlse_bank_eco,setup_slack_ns,0.061469
mlse_bank_eco,synth_cells,4868
mlse_bank_eco,timed_endpoints,9002
mlse_bank_eco,wire_length_um,155604
mlse_bank_eco_950,bench_cycles,2997
mlse_bank_eco_950,bench_decisions_per_cycle,4.8
mlse_bank_eco_950,bench_latency_cycles,246
mlse_bank_eco_950,cell_area_um2,1357.19
mlse_bank_eco_950,core_area_um2,126825
mlse_bank_eco_950,die_area_um2,129074
mlse_bank_eco_950,eco_cells,1032
mlse_bank_eco_950,excepted_endpoints,1425
mlse_bank_eco_950,exceptions,17
mlse_bank_eco_950,hold_slack_ns,0.011674
mlse_bank_eco_950,max_delays_ns,11.052
mlse_bank_eco_950,period_ns,1.052
mlse_bank_eco_950,power_mw,295.183
mlse_bank_eco_950,setup_slack_ns,0.014828
mlse_bank_eco_950,synth_cells,4893
mlse_bank_eco_950,timed_endpoints,9002
mlse_bank_eco_950,wire_length_um,158353
mlse_detector,bench_cycles,2957
mlse_detector,bench_decisions_per_cycle,4.8
mlse_detector,bench_latency_cycles,246
mlse_detector,cell_area_um2,4650.77
mlse_detector,core_area_um2,11293.3
mlse_detector,die_area_um2,11759.1
mlse_detector,excepted_endpoints,0
mlse_detector,exceptions,4
mlse_detector,hold_slack_ns,0.011245
mlse_detector,period_ns,1.176
mlse_detector,power_mw,33.7175
mlse_detector,setup_slack_ns,0.044886
mlse_detector,synth_cells,29697
mlse_detector,timed_endpoints,25926
mlse_detector,wire_length_um,177540
mlse_detector_950,bench_cycles,2997
mlse_detector_950,bench_decisions_per_cycle,4.8
mlse_detector_950,bench_latency_cycles,246
mlse_detector_950,cell_area_um2,4692.56
mlse_detector_950,core_area_um2,11293.3
mlse_detector_950,die_area_um2,11759.1
mlse_detector_950,excepted_endpoints,0
mlse_detector_950,exceptions,4
mlse_detector_950,hold_slack_ns,0.009873
mlse_detector_950,period_ns,1.052
mlse_detector_950,power_mw,36.1575
mlse_detector_950,setup_slack_ns,0.037807
mlse_detector_950,synth_cells,30106
mlse_detector_950,timed_endpoints,25926
mlse_detector_950,wire_length_um,179574
