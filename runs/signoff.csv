name,figure,value
ztu,bench_idle_end_ns,22085
ztu,bench_idle_start_ns,5417
ztu,bench_mixed_latency_margin,12
ztu,bench_segment_rate,1
ztu,bench_trigger_latency,11
ztu,cell_area_um2,646193
ztu,core_area_um2,2.65846e+06
ztu,die_area_um2,2.72936e+06
ztu,excepted_endpoints,56
ztu,exceptions,8
ztu,hold_slack_ns,0.056404
ztu,max_delays_ns,5.555
ztu,period_ns,5.555
ztu,power_mw,55.0995
ztu,setup_slack_ns,0.510429
ztu,synth_cells,28474
ztu,timed_endpoints,37421
ztu,wire_length_um,2.9037e+06
ztu-disarm,bench_idle_end_ns,22085
ztu-disarm,bench_idle_start_ns,5417
ztu-disarm,bench_mixed_latency_margin,12
ztu-disarm,bench_segment_rate,1
ztu-disarm,bench_trigger_latency,11
ztu-disarm,cell_area_um2,644400
ztu-disarm,core_area_um2,2.65846e+06
ztu-disarm,die_area_um2,2.72936e+06
ztu-disarm,excepted_endpoints,56
ztu-disarm,exceptions,8
ztu-disarm,hold_slack_ns,0.063939
ztu-disarm,max_delays_ns,5.555
ztu-disarm,period_ns,5.555
ztu-disarm,power_mw,55.6616
ztu-disarm,setup_slack_ns,0.234239
ztu-disarm,synth_cells,28298
ztu-disarm,timed_endpoints,37450
ztu-disarm,wire_length_um,2.96787e+06
ztu-eco,bench_idle_end_ns,22085
ztu-eco,bench_idle_start_ns,5417
ztu-eco,bench_mixed_latency_margin,12
ztu-eco,bench_segment_rate,1
ztu-eco,bench_trigger_latency,11
ztu-eco,cell_area_um2,644400
ztu-eco,core_area_um2,2.65846e+06
ztu-eco,die_area_um2,2.72936e+06
ztu-eco,excepted_endpoints,56
ztu-eco,exceptions,8
ztu-eco,hold_slack_ns,0.063829
ztu-eco,max_delays_ns,5.555
ztu-eco,period_ns,5.555
ztu-eco,power_mw,55.6567
ztu-eco,setup_slack_ns,0.240641
ztu-eco,synth_cells,28292
ztu-eco,timed_endpoints,37450
ztu-eco,wire_length_um,2.96543e+06
ztu_compact,bench_idle_end_ns,22085
ztu_compact,bench_idle_start_ns,5417
ztu_compact,bench_mixed_latency_margin,12
ztu_compact,bench_segment_rate,1
ztu_compact,bench_trigger_latency,11
ztu_compact,cell_area_um2,658551
ztu_compact,core_area_um2,2.11595e+06
ztu_compact,die_area_um2,2.17925e+06
ztu_compact,excepted_endpoints,56
ztu_compact,exceptions,8
ztu_compact,hold_slack_ns,0.040306
ztu_compact,max_delays_ns,5.555
ztu_compact,period_ns,5.555
ztu_compact,power_mw,51.0384
ztu_compact,setup_slack_ns,0.505028
ztu_compact,synth_cells,28878
ztu_compact,timed_endpoints,37698
ztu_compact,wire_length_um,3.30589e+06
ztu_deep,bench_idle_end_ns,22085
ztu_deep,bench_idle_start_ns,5417
ztu_deep,bench_mixed_latency_margin,12
ztu_deep,bench_segment_rate,1
ztu_deep,bench_trigger_latency,11
ztu_deep,cell_area_um2,695773
ztu_deep,core_area_um2,2.65588e+06
ztu_deep,die_area_um2,2.72908e+06
ztu_deep,excepted_endpoints,56
ztu_deep,exceptions,8
ztu_deep,hold_slack_ns,0.091256
ztu_deep,max_delays_ns,5.555
ztu_deep,period_ns,5.555
ztu_deep,power_mw,62.0801
ztu_deep,setup_slack_ns,0.328328
ztu_deep,synth_cells,28835
ztu_deep,timed_endpoints,37794
ztu_deep,wire_length_um,3.77932e+06
ztu_g200,bench_idle_end_ns,19875
ztu_g200,bench_idle_start_ns,4875
ztu_g200,bench_mixed_latency_margin,12
ztu_g200,bench_segment_rate,1
ztu_g200,bench_trigger_latency,11
ztu_g200,cell_area_um2,648131
ztu_g200,core_area_um2,2.65846e+06
ztu_g200,die_area_um2,2.72936e+06
ztu_g200,excepted_endpoints,56
ztu_g200,exceptions,8
ztu_g200,hold_slack_ns,0.059353
ztu_g200,max_delays_ns,5
ztu_g200,period_ns,5
ztu_g200,power_mw,61.2595
ztu_g200,setup_slack_ns,0.444494
ztu_g200,synth_cells,28676
ztu_g200,timed_endpoints,37430
ztu_g200,wire_length_um,3.00295e+06
ztu_g200-disarm,bench_idle_end_ns,19875
ztu_g200-disarm,bench_idle_start_ns,4875
ztu_g200-disarm,bench_mixed_latency_margin,12
ztu_g200-disarm,bench_segment_rate,1
ztu_g200-disarm,bench_trigger_latency,11
ztu_g200-disarm,cell_area_um2,649827
ztu_g200-disarm,core_area_um2,2.65846e+06
ztu_g200-disarm,die_area_um2,2.72936e+06
ztu_g200-disarm,excepted_endpoints,56
ztu_g200-disarm,exceptions,8
ztu_g200-disarm,hold_slack_ns,0.042498
ztu_g200-disarm,max_delays_ns,5
ztu_g200-disarm,period_ns,5
ztu_g200-disarm,power_mw,61.4169
ztu_g200-disarm,setup_slack_ns,0.437427
ztu_g200-disarm,synth_cells,28413
ztu_g200-disarm,timed_endpoints,37405
ztu_g200-disarm,wire_length_um,2.92556e+06
