name,figure,value
laudar_acq,bench_fft_butterflies,1
laudar_acq,bench_fft_hold_cycles,1097
laudar_acq,bench_header_latency_cycles,1352
laudar_acq,cell_area_um2,10752.3
laudar_acq,core_area_um2,32394.2
laudar_acq,die_area_um2,34010.4
laudar_acq,excepted_endpoints,328
laudar_acq,exceptions,17
laudar_acq,fft_hold_overhead_cycles,73
laudar_acq,header_latency_over_hold,255
laudar_acq,hold_slack_ns,0.001754
laudar_acq,max_delays_ns,0.889
laudar_acq,period_ns,0.889
laudar_acq,power_mw,80.267
laudar_acq,setup_slack_ns,0.013138
laudar_acq,synth_cells,70098
laudar_acq,timed_endpoints,48273
laudar_acq,wire_length_um,430646
laudar_acq_eco,bench_fft_butterflies,1
laudar_acq_eco,bench_fft_hold_cycles,1097
laudar_acq_eco,bench_header_latency_cycles,1352
laudar_acq_eco,cell_area_um2,10752.3
laudar_acq_eco,core_area_um2,32394.2
laudar_acq_eco,die_area_um2,34010.4
laudar_acq_eco,excepted_endpoints,328
laudar_acq_eco,exceptions,17
laudar_acq_eco,fft_hold_overhead_cycles,73
laudar_acq_eco,header_latency_over_hold,255
laudar_acq_eco,hold_slack_ns,0.001754
laudar_acq_eco,max_delays_ns,0.889
laudar_acq_eco,period_ns,0.889
laudar_acq_eco,power_mw,80.2672
laudar_acq_eco,setup_slack_ns,0.013138
laudar_acq_eco,synth_cells,69322
laudar_acq_eco,timed_endpoints,48273
laudar_acq_eco,wire_length_um,431103
laudar_acq_x2,bench_fft_butterflies,2
laudar_acq_x2,bench_fft_hold_cycles,585
laudar_acq_x2,bench_header_latency_cycles,840
laudar_acq_x2,cell_area_um2,12773.1
laudar_acq_x2,core_area_um2,35862.6
laudar_acq_x2,die_area_um2,37564.6
laudar_acq_x2,excepted_endpoints,328
laudar_acq_x2,exceptions,17
laudar_acq_x2,fft_hold_overhead_cycles,73
laudar_acq_x2,header_latency_over_hold,255
laudar_acq_x2,hold_slack_ns,0.003042
laudar_acq_x2,max_delays_ns,0.889
laudar_acq_x2,period_ns,0.889
laudar_acq_x2,power_mw,88.9355
laudar_acq_x2,setup_slack_ns,0.017644
laudar_acq_x2,synth_cells,85473
laudar_acq_x2,timed_endpoints,54429
laudar_acq_x2,wire_length_um,489954
