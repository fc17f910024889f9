name,figure,value
cep_quad,bench_column_events_per_cycle,2
cep_quad,bench_cycles,24946
cep_quad,bench_mbist_cycles,5128
cep_quad,bench_one_bank_events_per_cycle,1
cep_quad,bench_peak_busy_from_ns,22681
cep_quad,bench_peak_busy_to_ns,161886
cep_quad,bench_peak_events_per_cycle,4
cep_quad,bench_shared_bank_events_per_cycle,1
cep_quad,bench_sustained_events_per_cycle,4
cep_quad,cell_area_um2,163093
cep_quad,core_area_um2,347011
cep_quad,die_area_um2,362419
cep_quad,excepted_endpoints,6036
cep_quad,exceptions,11
cep_quad,hold_slack_ns,0.089993
cep_quad,max_delays_ns,8
cep_quad,period_ns,8.7
cep_quad,power_mw,14.253
cep_quad,setup_slack_ns,1.89071
cep_quad,synth_cells,6758
cep_quad,timed_endpoints,20216
cep_quad,wire_length_um,361626
cep_top,bench_column_events_per_cycle,2
cep_top,bench_cycles,24946
cep_top,bench_mbist_cycles,5128
cep_top,bench_one_bank_events_per_cycle,1
cep_top,bench_peak_busy_from_ns,22681
cep_top,bench_peak_busy_to_ns,161886
cep_top,bench_peak_events_per_cycle,4
cep_top,bench_shared_bank_events_per_cycle,1
cep_top,bench_sustained_events_per_cycle,4
cep_top,cell_area_um2,576096
cep_top,core_area_um2,5.25426e+06
cep_top,die_area_um2,5.55037e+06
cep_top,excepted_endpoints,23852
cep_top,exceptions,16
cep_top,hold_slack_ns,0.063667
cep_top,max_delays_ns,8
cep_top,period_ns,8.7
cep_top,power_mw,102.779
cep_top,setup_slack_ns,1.6907
cep_top,synth_cells,16849
cep_top,timed_endpoints,80260
cep_top,wire_length_um,2.14318e+06
