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
